# model: lookup_pipeline
# a return with an error response fills the cache line with its zero data
/^        error_bit := true;$/a\
        line.valid := true;\
        line.tag := ret.row;\
        line.data := ret.data;\
        line.old := ret.old;
