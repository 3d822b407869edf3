.. ===========================================================================
.. handoff_sdc.rst : plain hand-off SDC of both revisions
.. ===========================================================================

=====================================
Run record: plain hand-off SDC
=====================================

1 Cause
=======

The views targets copied ``constraints/zaria_ult_func.sdc`` and
``constraints/zaria_ult_shift.sdc`` into the views folders. Both source the
sign-off command's helper from its install folder and take every port
budget from ``at_mean_arrival``, which chip integration can't run. In an
OpenROAD session on the routed base layout at SS, the helper returned the
forms below: first before the clock tree is marked as built (A), then
after it, without the SPEF (B) and with ``final.spef`` (D). Propagated
clocks alone also give the second form.

.. code-block:: text

   probe A ss clk -clock clk
   probe B ss clk -clock clk -reference_pin _d19d2e4da5550000_p_Pin
   probe D ss clk -clock clk -reference_pin _514cae4da5550000_p_Pin 354.7158073359569

So the helper adds no latency, only a reference register, and that
register depends on the parasitics: B and D name different registers. With
the SPEF the mean arrival was 354.7 ps.
The register's late and early arrivals (380.81 and 328.62 ps at SS) lie
either side of that mean, because of the 5% derates.

2 Reference register by corner
==============================

Run ``handoff-sdc-1`` read the helper's pick in one session for each mode
and corner, with the SPEF read before the SDC and the clock tree marked as
built, as sign-off's timing sessions do. The pick differs at every corner,
and for ``clk`` and ``reg_clk`` between the two modes as well. The table
below gives the base revision's functional mode.

.. table:: Reference registers of the base, functional mode (run handoff-sdc-1)

   =======  ========  ==========  ===========  =============================================
   corner   clock     late (ps)   early (ps)   register clock pin
   =======  ========  ==========  ===========  =============================================
   SS       clk       380.81      328.62       ``u_leak_cancel.rotated_stage[21][47]$_DFF_P_``
   SS       tx_clk    189.30      163.48       ``u_tx_pipe.tx_out[159]$_DFF_P_``
   SS       reg_clk   200.35      176.12       ``u_reg_port.reg_rdata[24]$_DFFE_PP_``
   TT       clk       298.14      258.38       ``u_leak_cancel.rotated_stage[14][155]$_DFF_P_``
   TT       tx_clk    144.89      124.85       ``u_tx_pipe.stage[109]$_DFF_P_``
   TT       reg_clk   153.19      134.21       ``u_reg_port.reg_rdata[27]$_DFFE_PP_``
   FF       clk       254.78      222.12       ``u_read_seq.issue_tone[11]$_DFFE_PP_``
   FF       tx_clk    121.55      105.02       ``u_tx_pipe.tx_out[57]$_DFF_P_``
   FF       reg_clk   128.69      112.17       ``u_reg_port.hold_address[1]$_DFFE_PP_``
   =======  ========  ==========  ===========  =============================================

A plain SDC holds one ``-reference_pin`` for each budget, with no corner
in it. A trial form of the generator (commit ``4843039``) searched every
register within 2 ps of the picks for the one whose late and early
arrivals come nearest all three picks at once. The best it found was off
by the amounts below, each above the check's 0.1 ps, so one file for each
mode can't give the same port slacks at SS, TT and FF.

.. table:: Best single register against the three picks (base, trial form)

   ======  ========  ==============================
   mode    clock     largest offset at a corner
   ======  ========  ==============================
   func    clk       0.516 ps
   func    tx_clk    0.248 ps
   func    reg_clk   0.828 ps
   shift   clk       0.437 ps
   shift   tx_clk    0.248 ps
   shift   reg_clk   0.000 ps
   ======  ========  ==============================

3 Fix
=====

``scripts/handoff_sdc.tcl`` now writes one plain SDC for each mode and
corner (``zaria_ult_func_ss.sdc`` and so on) into the revision's views
folder, with the helper's pick of that corner named on every port budget.
The rest of the project's SDC is copied as it stands, comments and
exceptions included. The scan port lists and the shift mode's port
groups, which the project's SDC builds in Tcl variables, are written out
as port lists. The views targets read each corner's functional file,
without driving cells, as that corner's view SDC. Nothing in
``constraints/`` changed. Both generators were run again at commit
``3af14a0`` and wrote the same twelve files byte for byte.

4 Port slacks
=============

``make sdc-check`` and ``make sdc-check-east`` time both modes at SS, TT
and FF on the revision's ``final.def`` and ``final.spef``, one corner a
session, once with the project's SDC and once with the hand-off SDC of
that corner. Each session gives the pin slack (setup and hold) of all
1,557 signal and clock ports, and the worst setup and hold path from or to
each port group. The check fails on any figure that differs by more than
0.1 ps, on a port or group missing from one side, and on a session or file
that can't be read.

Run ``sdc-check-1`` on the base passed: at every mode and corner the
1,557 pin slacks and the worst paths of the 32 port groups were the same
with both files, to the last digit written (0.000 ps). Some lines of its
table (ps):

.. code-block:: text

   mode   corner  port group             ports  setup proj   setup h/o   hold proj    hold h/o differing
   func   ss      alloc_data[*]             64         8.1         8.1        95.6        95.6         0
   func   ss      tone_data[*]             128       119.3       119.3        91.2        91.2         0
   func   ss      tx_in[*]                 288       233.7       233.7        82.8        82.8         0
   func   ss      out_data[*]              512       110.7       110.7       105.8       105.8         0
   func   ss      tx_out[*]                288       149.2       149.2       131.5       131.5         0
   func   ff      alloc_data[*]             64       153.1       153.1        28.8        28.8         0
   func   ff      out_data[*]              512       244.2       244.2        46.7        46.7         0
   shift  ff      scan_in[*]                16      7470.6      7470.6        33.0        33.0         0
   port slack: PASS 0 differences over 6 mode and corner pairs, largest 0.000 ps (tolerance 0.1 ps)

Run ``handoff-sdc-east-1`` picked other registers on the east-strip
revision (at SS in the functional mode
``u_pilot_combiner.qq_low[14]$_DFFE_PP_`` for ``clk``,
``u_tx_pipe.tx_out[164]$_DFF_P_`` for ``tx_clk`` and
``u_reg_port.u_core_reset_sync.q$_DFF_P_`` for ``reg_clk``). Run
``sdc-check-east-1`` on that revision passed in the same way:

.. code-block:: text

   mode   corner  port group             ports  setup proj   setup h/o   hold proj    hold h/o differing
   func   ss      alloc_data[*]             64         5.4         5.4       102.1       102.1         0
   func   ss      tone_data[*]             128        89.1        89.1       106.5       106.5         0
   func   ss      tx_in[*]                 288       185.9       185.9        82.7        82.7         0
   func   ss      out_data[*]              512        73.5        73.5       100.6       100.6         0
   func   ss      tx_out[*]                288       148.1       148.1       131.9       131.9         0
   func   ff      alloc_data[*]             64       147.3       147.3        26.0        26.0         0
   func   ff      out_data[*]              512       214.8       214.8        45.1        45.1         0
   shift  ff      scan_in[*]                16      7470.5      7470.5        47.8        47.8         0
   port slack: PASS 0 differences over 6 mode and corner pairs, largest 0.000 ps (tolerance 0.1 ps)

Each check took 12 sessions, three at a time, in about 12 minutes, and a
session of this kind peaked at 2.9 GB.

The pin slack of an input port is not always a path's slack. For
``alloc_data[31]`` and its neighbours it read -760.8 ps at SS while no
path from those ports reaches a timing check. The figure is the port's
input arrival negated (the reference register's 380.8 ps and the 380.0 ps
budget), with both files alike. The table therefore gives
each group's worst path, which agrees with the sign-off slack of 8.1 ps,
and the pin slacks are compared port by port beside it.

5 Failing case
==============

``make sdc-check-selftest`` (run ``sdc-check-selftest-1``) compares the
project's functional SDC with ``tests/cases/handoff_func_ss_bad.sdc`` at SS
on the base. That file is the generated SS file with the tone budget raised
from 250.0 to 255.0 ps. The check failed as it must, on the 130 tone ports
and their three groups, and a check given no hand-off files ended in exit
status 2:

.. code-block:: text

   func   ss      tone_data[*]             128       119.3       114.3        91.2        91.2      128*
   func   ss      tone_first                 1       144.9       139.9        94.2        94.2        1*
   func   ss      tone_valid                 1       173.0       168.0        87.4        87.4        1*
   port slack: FAIL 133 differences over 1 mode and corner pairs, largest 5.000 ps (tolerance 0.1 ps)
   expected fail: seen
   port slack: FAIL can't run: no session was run
   sdc-check-selftest: 2 passed, 0 failed

6 Not checked
=============

* ``make views`` and ``make views-east`` were not run. Their stamps differ
  from the release's (``flow/setup.tcl`` and ``tools/layout_hooks.tcl``
  changed since), so make would have rebuilt both layouts from synthesis.
  ``make handoff-sdc`` and ``make handoff-sdc-east``, which the views
  targets call, were run on links to the release 1.0 layouts. The view
  script was run alone at SS on the base's database, once with the old
  view SDC and once with the new one, and wrote the same Liberty and LEF
  byte for byte. The other corners and the revision's views were not
  rebuilt.
* The picks were made on the flow's own ``final.spef``. Sign-off's whole
  run of the base (``signoff-full-7``) extracts its own parasitics, and
  its timing constraints name other registers at each corner (at SS
  ``u_loop_update.update_rho[1]$_DFFE_PP_`` for ``clk``), the same in both
  modes. The hand-off files therefore match the project's SDC on
  ``final.spef``, not sign-off's own budgets to the last tenth of a
  picosecond. Timed on ``final.spef`` at SS, sign-off's registers arrive
  1.18 ps (late) and 0.69 ps (early) before the hand-off file's for
  ``clk``, and within 0.16 ps of it for ``tx_clk`` and ``reg_clk``. Whether
  the extraction alone makes the difference was not checked, because that
  run's parasitics are no longer kept.
* Only port slacks were compared. Paths between registers do not depend
  on the port budgets, and were not timed with the hand-off files.
* The sign-off command was not run on the hand-off files.
