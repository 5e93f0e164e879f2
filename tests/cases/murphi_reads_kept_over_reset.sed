# model: bag_protocol
# the memory side keeps its outstanding reads through a core reset
/^rule "core reset"/,/^end;/{
/memory_reset();/d
}
