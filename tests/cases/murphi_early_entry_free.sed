# model: lookup_pipeline
# the miss entry is freed when the return is taken at the port, before the miss table is read
/^    if reply != 2 & rready then$/i\
    if reply != 2 & rready then\
      entry[reply].busy := false;\
    end;
