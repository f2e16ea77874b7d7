# ----------------------------------------------------------------------------
# mctf_133.limits.toml
# Sign-off limits of the 133 MHz speed grade of the mctf specification
# ----------------------------------------------------------------------------

kind = "block"
kit = "ihp-sg13g2"

# The 133 MHz grade is the block of mctf.limits.toml with its core clock at
# 7.50 ns in functional mode; every other limit and goal is that file's.
[[goal]]
figure = "period_ns"
max = 7.50
