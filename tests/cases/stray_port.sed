# test_mode renamed test_enable, a port that no edge's group names.
s/^\( *- \)test_mode + NET test_mode /\1test_enable + NET test_mode /
