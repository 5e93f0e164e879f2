Clock to output of the slice's scan ports
=========================================

The slice drives ``scan_out[0]`` from the last register of scan chain 0, ``u_recon.g_lane[12].u_lane.one[1]``, whose inverted output also feeds 34 functional input pins.
In the slice's slow timing view this port's clock-to-output, at zero clock slew and the smallest load, grew from 414 ps in release 1.0 to 446 ps in release 1.1 (run record Release 1.1 layouts).
The growth lies in the cells between the register and the port buffer.
In release 1.1 the port is reached through three cells of a fanout tree that the placement built, where release 1.0 had a single buffer.

Layouts and method
------------------

.. list-table::
   :header-rows: 1

   * - layout
     - how it was made
     - view, ``scan_out[0]`` rise, fall (ps)
   * - release 1.0 slice, layout run 43
     - built again in a worktree at ``b485ec2`` by ``make route-ebp_slice PNR_THREADS=4`` and ``make pnr-ebp_slice-abstract``; the ECO stage read setup +0.0239 ns and hold +0.0219 and +0.0036 ns (SS, FF) with 0 router violations, the figures of run 43
     - 413.51, 412.64
   * - release 1.1 slice, layout run 45
     - built again at ``58be621``, whose layout inputs are those of ``85bb15a`` and whose sign-off figures equal runs/signoff.csv (runs/drc-coverage.rst, the rebuild), read from that build
     - 446.10, 445.84

Each layout was timed by ``scripts/trace_scan_out.tcl`` through the flow's ``run`` target at the slow corner (the rule ``make trace-scan-out``; for release 1.0 the same command in the ``b485ec2`` worktree).
The script times the routed database as ``flow/abstract.tcl`` does when it writes the views: the slice's constraints without port drivers, the flow's own extraction, and the clock propagated from its port with no source latency.
The 5 fF load of the constraints is taken off the scan ports, so the port net's own wire is the load, which is the smallest load of the view.
Note that the view's first arc is then the min arrival divided by the early derate of 0.95 (392.01 and 423.55 ps give 412.64 and 445.84 ps, the view's fall entries), and its second arc is within 1 ps of the max arrival divided by 1.05.
The 414 and 446 ps figures are the first arc.

Stages of ``scan_out[0]``
-------------------------

Min path, slow corner, as the timer reports it (ps).
The clock is the arrival at the register's ``CLK`` pin, and the cells and wires are those after the register.

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.0
     - release 1.1
     - change
   * - clock latency to the register
     - 217.50
     - 218.94
     - +1.44
   * - clock to ``QN``
     - 71.76 (fanout 3, 3.14 fF)
     - 58.24 (fanout 1, 1.05 fF)
     - -13.52
   * - cells before the port buffer
     - 52.07 (``BUFx3``, fanout 2)
     - 89.90 (``INVx2``, ``BUFx2``, ``INVx2``, fanout 17, 17 and 3)
     - +37.83
   * - port buffer ``output434``
     - 33.72 (``BUFx2``, LVT)
     - 42.91 (``BUFx2``, RVT)
     - +9.19
   * - wires
     - 16.97
     - 13.54
     - -3.43
   * - port load, the port net's wire
     - 0.37 fF, fanout 1
     - 0.34 fF, fanout 1
     - 0.00
   * - arrival at the port
     - 392.01
     - 423.55
     - +31.54
   * - view, first arc, fall
     - 412.64
     - 445.84
     - +33.20

The max path, which the late arc follows, grows by 47.8 ps: 456.90 ps (rise) against 504.73 ps (fall), with the cells after the register at 97.34 against 164.43 ps and clock to ``QN`` at 85.48 against 68.36 ps.
The view's late arc went from 435.75 to 478.66 ps (rise) and from 434.47 to 481.44 ps (fall).

Cause
-----

The register stands at (89.10, 40.77) um in both layouts and the port buffer next to the port, about 100 um away, so the wire to the port buffer is long in both.
The placement left the same tree on the register's ``QN`` in both layouts: the inverter ``rebuffer1315`` drives 16 functional loads and the buffer ``rebuffer3150``, which drives 16 more and the synthesized inverter ``_41454_``, whose output carries the port buffer and two further loads.
In release 1.0 the repair after the clock tree (``flow/post_cts.tcl``) rebuilt this tree: ``rebuffer1315`` was removed, ``_41454_`` and one OA21 went onto ``QN`` directly, and ``rebuffer3150``, sized to ``BUFx3``, was left driving only the port buffer and one OA22.
In release 1.1 the same repair left the placement's tree as it was, which the stage netlists show (``3_place`` and ``4_cts`` of each layout).
The port therefore sits three cells deep, behind two cells that each drive 17 loads, and these cells take 38 ps more than release 1.0's single buffer, with 9 ps more in a slower port buffer.
A lighter ``QN`` net gives 13.5 ps back, and the clock, the wires and the port load move by less than 4 ps.

No spare cell is on the path or on any of its nets.
Before the clock tree, the slice's layout inputs differ between the releases by the spare cells and the pin-edge hook on the clock pins (the ECO hold margin acts only after routing).
The repair's different outcome is most likely a result of the placement and slack that these changed around the register, because nothing holds the repair to a short port path.
Timed as above with the constraints' 5 fF load, the path keeps about 167 ps of setup against the slice's own constraints in release 1.1.

To take the 32 ps back, the port buffer must be driven from ``QN`` through at most one buffer again.
That is a change to the routed slice (an ECO of the port net at least), with new views and sign-off of the slice and flat timing of the top after it, and it was not made here.
Nothing at the top reaches these cells, and a tighter ``scan_out`` budget in the slice's constraints would act only through a new layout of the slice.

Other scan ports
----------------

.. list-table::
   :header-rows: 1

   * - port
     - min arrival, 1.0 and 1.1 (ps)
     - max arrival, 1.0 and 1.1 (ps)
   * - ``scan_out[0]``
     - 392.01, 423.55
     - 456.90, 504.73
   * - ``scan_out[1]``
     - 340.08, 337.67
     - 397.86, 393.26
   * - ``scan_out[2]``
     - 353.12, 368.28
     - 419.68, 434.95
   * - ``scan_out[3]``
     - 348.12, 351.47
     - 414.60, 417.08

Every port starts at the same register in both layouts.
``scan_out[2]`` grew by 15 ps, mostly in clock to ``QN`` (98.15 to 108.73 ps at the same fanout of 3), which was not traced further.

Reports
-------

The stage lists of every port, the port net and both full paths of ``scan_out[0]`` are in runs/scan-out-trace/ (``release-1.0.txt``, ``release-1.1.txt``), and the ``scan_out[0]`` arcs of both slow views in ``views.txt``.
From release 1.0::

     3    3.14   46.79   71.76  289.26 v u_recon.g_lane[12].u_lane.one[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
                 46.80    0.24  289.50 v rebuffer3150/A (BUFx3_ASAP7_75t_R)
     2   14.37   63.66   52.07  341.56 v rebuffer3150/Y (BUFx3_ASAP7_75t_R)
                 81.40   16.70  358.26 v output434/A (BUFx2_ASAP7_75t_L)
     1    0.37   12.14   33.72  391.98 v output434/Y (BUFx2_ASAP7_75t_L)

From release 1.1::

     1    1.05   27.41   58.24  277.18 v u_recon.g_lane[12].u_lane.one[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    17    9.45   55.90   25.93  303.18 ^ rebuffer1315/Y (INVx2_ASAP7_75t_SL)
    17    7.25   42.50   34.82  339.10 ^ rebuffer3150/Y (BUFx2_ASAP7_75t_SL)
     3   13.82   63.82   29.15  369.10 v _41454_/Y (INVx2_ASAP7_75t_SL)
                 72.21   11.51  380.61 v output434/A (BUFx2_ASAP7_75t_R)
     1    0.34   12.34   42.91  423.52 v output434/Y (BUFx2_ASAP7_75t_R)

Not checked
-----------

- Flat timing of the top, whose setup fell by 13 ps, was not timed again, so the share of this path's growth that reaches the top's slack is not measured here.
- Which of the two changed inputs turned the repair's result was not found, since no 1.1 slice was laid out without spares.
- Only the slow corner was traced.
- The rebuilt release 1.0 slice was matched to run 43 by the ECO stage's figures and the view's ``scan_out[0]`` entry, and not by its DEF, since release 1.0's own build is not on this machine.
- No ECO was tried, so the 32 ps that a single buffer would take back is read from release 1.0's tree and not measured on release 1.1.
