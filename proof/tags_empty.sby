# Read return invariant, unbounded

[tasks]
pdr
induction

[options]
mode prove
induction: depth 48

[engines]
pdr: abc pdr
induction: smtbmc yices

[script]
read_rtlil enabled.il

# Keep the invariant and its lemmas as the only goals
chformal -assert -remove c:* c:*u_protocol_checker* c:*u_lemmas* %u %d

# Give out-of-range part selects a free value instead of x
techmap t:$shiftx t:$bmux t:$demux
setundef -anyseq
opt -fast

[files]
enabled.il
