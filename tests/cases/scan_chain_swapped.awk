# Deliberate test bug: swap the flops at positions 10 and 11 of chain 3 in a
# copy of the chain file, so that only their order disagrees with the netlist.
!/^#/ && $1 == 3 && $2 == 10 { held = $0; next }
!/^#/ && $1 == 3 && $2 == 11 { print 3, 10, $3, $4; split(held, field, " "); print 3, 11, field[3], field[4]; next }
{ print }
