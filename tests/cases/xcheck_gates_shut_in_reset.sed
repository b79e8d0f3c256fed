# The regional enables clear in reset and ignore the crossing resets, so gated flops see no edge while
# their domain is in reset.
s/_next = \([a-z_]*_work\) ||.*;/_next = \1;/
s/\(enable_[a-z]*\) <= 1'b1;/\1 <= 1'b0;/
s/\(awake_[a-z]*\) <= 1'b1;/\1 <= 1'b0;/
