# Counters that stop at 2^32 - 1 instead of wrapping
s/jobs     <= jobs + {31'd0, job_sent};/jobs     <= \&jobs ? jobs : jobs + {31'd0, job_sent};/
s/dropped  <= dropped + {29'd0, drop_count};/dropped  <= dropped > ~{29'd0, drop_count} ? 32'hFFFFFFFF : dropped + {29'd0, drop_count};/
s/copies   <= copies + {31'd0, copy_sent};/copies   <= \&copies ? copies : copies + {31'd0, copy_sent};/
s/literals <= literals + {31'd0, literal_sent};/literals <= \&literals ? literals : literals + {31'd0, literal_sent};/
