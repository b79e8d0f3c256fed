# Every RVT and LVT cell swapped for its SLVT twin.
/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_[RL] /_ASAP7_75t_SL /
