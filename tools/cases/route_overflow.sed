# A global route log whose first route left 7 edges over the adjusted capacity.
s/^\(Total .*\)\/ *0$/\1\/  7/
/^\[INFO GRT-0096\] Final congestion report:/i\
[INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.
