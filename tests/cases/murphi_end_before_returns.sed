# model: bag_protocol
# the end bit no longer waits for the bag's outstanding reads
s/^    fe\[b\].busy & fe\[b\].last_in & fe\[b\].pending = 0 & fe\[b\].outstanding = 0$/    fe[b].busy \& fe[b].last_in \& fe[b].pending = 0/
