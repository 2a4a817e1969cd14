# The read port's gate follows read_enable alone, so port 1 gets no edge after its last selected cycle
s/\.enable *(read_enable | read_last_q)/.enable     (read_enable)/
