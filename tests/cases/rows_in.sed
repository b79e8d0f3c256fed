# Every row that starts at the core's left edge starts 13 um further in. The core margin is read from
# the first row, so the core's L shrinks on both sides and utilization rises over the band.
s/^\(ROW [^ ]* [^ ]* \)2160 /\115120 /
