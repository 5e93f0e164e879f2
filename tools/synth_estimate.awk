# slack of the layout estimate (FLOW-040), and the ideal-clock slack and area of results.txt

/\[FLOW-040\]/ {
  if (match($0, /is met with -?[0-9.]+ ps/)) {
    split(substr($0, RSTART, RLENGTH), words, " ")
    estimate = words[4]
  } else if (match($0, /is missed by -?[0-9.]+ ps/)) {
    split(substr($0, RSTART, RLENGTH), words, " ")
    estimate = -words[4]
  }
}

/^area / { area = $2 }

/^worst slack / { ideal = $3 }

END {
  if (estimate == "" || area == "" || ideal == "") {
    print "synth_estimate: no FLOW-040 slack, area or worst slack" > "/dev/stderr"
    exit 1
  }
  printf "estimate_slack_ps %s\nideal_slack_ps %s\narea_um2 %s\n", estimate, ideal, area
}
