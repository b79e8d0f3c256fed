# A global route log without the first route's congestion report.
/^\[INFO GRT-0096\] Final congestion report:/d
