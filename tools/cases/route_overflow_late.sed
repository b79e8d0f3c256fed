# A global route log whose first route left no edge over, and a route after a repair 3 edges.
$a\
[INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
