# Deliberate test bug: move the last flop of chain 3 to the end of chain 4 in
# a copy of the chain file, so that both chains disagree with the netlist.
!/^#/ && $1 == 3 { last = $0 }
{ lines[NR] = $0 }
END {
  for (line = 1; line <= NR; line++) {
    if (lines[line] == last) {
      continue
    }
    print lines[line]
  }
  split(last, field, " ")
  print 4, "moved", field[3], field[4]
}
