# The abstract with no obstruction on M5, which leaves the notch open on that layer.
/^  OBS$/,/^  END$/{
/^    LAYER M5 ;/,/^    LAYER /{
/RECT/d
}
}
