R04: the mutant check's read-back of the RTL
=============================================

The mutant check failed twice before scoring any mutant.

First the bench did not build: the RTL as written back by the check held a
line of over 40,000 tokens, the 8,256-bit write mask of the link input FIFO
(32 entries of 258 bits), which the simulator refuses. The FIFO now writes
each entry under its own enable.

Then, with no mutant on, the workload run failed on the read-back RTL while
it passed on the RTL itself::

    ERROR cycle 272: stray write to 0x1100000000, 1 beats
    workload: 0 jobs, 43 reads, 20 writes, 10 failures

We translated one module at a time and found two that changed behaviour:
the color metadata publisher and the metadata walk. Both wrote a wide
register through a variable slice (``meta_data[64*capture_word +: 64]``).
The read-back form of that write indexes with a negative base, and the
simulator then kept only the first word. A four-line module showed the same
loss. Those writes are now one enable per constant slice; the staging
records of the converter have the same form and are next.
