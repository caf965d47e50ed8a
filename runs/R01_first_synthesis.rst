R01: first synthesis and the choice of LANES
=============================================

We synthesized both levels at LANES = 8 with the project's synthesis script
(LVT and RVT only, registers kept, register clock gates for 8 bits or more)
at 709 ps.

=========================  ==========  ==========  =====================
figure                     slice       spine       plan
=========================  ==========  ==========  =====================
cells                      64,747      61,184      64,000 and 30,000
flops                      22,591      30,727
clock gates                2,829       3,515
area (um2, SRAMs in)       15,701.5    12,685.9
synthesis estimate         -49 ps      +0.9 ps
=========================  ==========  ==========  =====================

Four slices and the spine come to about 320,000 cells against the 286,000
planned. At 4 lanes the converter would shrink by roughly a third, about
250,000 in all, which is further from the plan, and the locked tile interval
(8 cycles) and latency (32 cycles) goals hold only at 8 lanes. LANES stays 8.

The spine is twice its estimate because of its write-beat buffers: 16 beats
of 288 bits for each slice, one credit loop, about 18,400 flops that the
plan's estimate left out. The project's size check holds the spine to 1.5
times the plan's 30,000 cells and fails; signoff/pending lists it.

The slice's miss came from ``rst_n`` going straight from the port into the
enables of clock gates. The slice now registers ``rst_n`` at its pin.
Both netlists were proved equal to their RTL.
