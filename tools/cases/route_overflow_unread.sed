# A global route log with an overflow line in another wording.
/^\[INFO GRT-0096\] Final congestion report:/i\
[INFO GRT-9010] 7 edges over the adjusted capacity.
