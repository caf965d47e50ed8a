R15: hand-off views of both modes
=================================

R15 is a development run of the hand-off on the working tree after commit
3a3ebc7. Both levels were rebuilt from the RTL at eight threads. The top's
``--only slack`` sign-off of this build reads +7.74 ps setup and +5.39 ps
hold, the figures of R14. It is not a release run: the spine's synthesis
at eight threads has 63,786 cells against R14's 63,782, and no whole
sign-off was run.

Cause and fix
-------------

The paths of R14's groups beyond the bar were read in sign-off's timer and
in the read-back's wrapper (integration notes, Views). Three causes came
out. The top's Liberty view carries no derate on its delay arcs. The
read-back counted output budgets from the mean of one register's early
and late arrival, where sign-off counts from its own reference register's
late arrival. Sign-off credits the common clock path between its reference
register and an input's capturing register (61.5 ps on ``s_axil_*``),
which the layout tool's timer does not. The views are now written for each
mode and corner on sign-off's parasitics, each port's budget is moved to
the ``clk`` pin by the sign-off timer, and the wrapper derates the macro's
delay arcs.

Read-back, functional mode, view minus sign-off (ps)
----------------------------------------------------

::

  group            check   slow   typical   fast
  m0_axi in        setup   -1.7    -5.7     -6.3
  m0_axi in        hold    -4.6
  m1_axi in        hold    -5.1
  bar out          setup   -0.6
  s_axil in        setup   -0.1
  s_axil in        hold    +0.1
  s_axil out       setup   -0.3
  scan in          hold    +1.8    +2.4
  scan out         setup   -0.7
  slice_scan out   setup   -0.7

Groups not shown are within the bar. Outside it: ``m1_axi_*`` input hold at
slow, ``scan_in`` hold at slow and typical, ``m0_axi_*`` input setup at
typical and fast.

Not done
--------

The shift-mode views hold no arcs for the scan ports, so the read-back has
no view figure for those groups in shift, and the AXI4 and barrier groups
differ by up to +8.8 ps there. The slice's view check was written but has
not run inside ``make handoff``. The spec's spine cells by unit, the
release run and the ``tool:`` drop rows wait for the release run.

Correction
----------

The shift-mode views did hold arcs for the scan and AXI4-Lite ports. What
was missing were their budgets: the budget sessions timed no register
behind a clock gate in shift mode (R16 record).
