# Every table value of ring_in_valid's setup and hold checks in the view written as nan. The timer
# then drops both checks, and the port is timed in the flat run alone.
/^    pin("ring_in_valid") {$/,/^    }$/{
/^ \(values(\)\{0,1\}"/s/-\{0,1\}[0-9][0-9.]*/nan/g
}
