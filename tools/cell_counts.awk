# summary of a cell usage report: cells, registers, macros and the share of each threshold

$3 ~ /_ASAP7_75t_(R|L|SL)$/ {
  cells += $1
  flavour = $3
  sub(/.*_75t_/, "", flavour)
  by_flavour[flavour] += $1
  if ($3 ~ /^(DFF|SDF|ASYNC)/) registers += $1
  if ($3 ~ /^ICG/) gates += $1
  next
}

$3 ~ /^fake/ { macros += $1 }

$3 ~ /^ebp_/ { blocks += $1 }

END {
  printf "cells %d\nregisters %d\nclock_gates %d\nmacros %d\nblocks %d\n", cells, registers, gates, macros, blocks
  split("R L SL", names, " ")
  for (i = 1; i <= 3; i++) {
    name = names[i]
    printf "flavour %s %d %.1f%%\n", name, by_flavour[name], cells ? 100 * by_flavour[name] / cells : 0
  }
}
