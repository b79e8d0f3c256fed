# test_mode left out of the view.
/^    pin("test_mode") {$/,/^    }$/d
