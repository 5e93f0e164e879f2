Release 1.2: narrow AHB reads as a metal-only change
====================================================

Release 1.2 serves byte reads at any address and halfword reads at even addresses of every mapped register, as the 32-bit read of the word (chapter Interface, AHB-Lite slave and registers).
It is made on the routed release 1.1 top in metal alone, with five spare gates and a tie cell of cluster 20, and the slice and the front-end of release 1.1 are not changed.

The frozen RTL, testbench, model and scripts stay as they are, so ``make`` still builds the release 1.1 databases from committed files.
The change to the RTL, the testbench and the model is a set of patches in eco/ that ``make eco-src`` applies to a copy in ``build/eco/src``.
The patched RTL is synthesized again (``make synth-ebp_top_eco``) for the sign-off's equivalence check, and the layout of the change is the flow variant ``eco`` of the top, made by ``make eco`` from the top's final database.

.. image:: eco-1.2.png
   :alt: the area of the change at the top's west edge, with the used cells of cluster 20 ringed and the rerouted wires in red

The gate-level change
---------------------

The patch changes only ``refused``: aligned words are served as before, and narrow reads are no longer refused.
In the 1.1 netlist the transfer size and address bits 1 and 0 meet in one OR4 (``_08167_``), which takes ``hsize[0]``, the inverse of ``hsize[1]``, ``hsize[2]`` and an OR5 (``_08165_``) of the unmapped offsets with ``haddr[1]`` and ``haddr[0]``; the OR5 feeds the OR4 alone.
The change takes the address bits off the OR5 and drives the two OR4 inputs that took ``hsize[0]`` and the inverse of ``hsize[1]`` with a new size term, so that ``hsize[2]`` and the unmapped offsets act as before:

    size_bad = hsize[1] ? (hsize[0] | haddr[1] | haddr[0]) : (hwrite | hsize[0] & haddr[0])

With ``hsize[1]`` set it refuses a word that is not aligned and sizes 3 and 7, and with it clear it refuses every write and a halfword at an odd address, which with ``hsize[2]`` on the OR4 is exactly the rule of 1.2.
It is built from one cluster's AOI22, both NOR2s, an inverter and the OAI22, and the ECO script finds the OR4, the OR5 and the nets from the ports and stops unless each is where the 1.1 netlist has it and every spare is still tied and open.
The script's record (``reports/.../eco/6_0_eco.txt``) lists every pin moved:

.. list-table::
   :header-rows: 1

   * - pin
     - before
     - after
   * - ``spare_20_aoi`` A1, A2, B1, B2
     - ``spare_20_low``
     - ``hsize[0]``, ``haddr[0]``, ``hwrite``, ``hwrite``
   * - ``spare_20_nor0`` A, B
     - ``spare_20_high``
     - ``hsize[0]``, ``haddr[1]``
   * - ``spare_20_inv0`` A
     - ``spare_20_low``
     - ``spare_20_nor0``'s output
   * - ``spare_20_nor1`` A, B
     - ``spare_20_high``
     - ``spare_20_inv0``'s output, ``haddr[0]``
   * - ``spare_20_oai`` A1, A2, B1, B2
     - ``spare_20_high``
     - inverse of ``hsize[1]``, ``spare_20_nor1``'s output, ``hsize[1]``, ``spare_20_aoi``'s output
   * - ``_08167_`` A, B (OR4)
     - ``hsize[0]``, inverse of ``hsize[1]``
     - ``spare_20_oai``'s output (``eco_size_bad``)
   * - ``_08165_`` B, E (OR5)
     - ``haddr[1]``, ``haddr[0]``
     - ``spare_20_low``

The port names stand for the nets of their input buffers.
No spare flip-flop is used; the chapter Integration (Spare cells used by release 1.2) gives the scan cost, the tie net that now leaves the cluster and the reach of the spares left.

Proof
-----

The change was not judged by eye.
The equivalence checker proved the routed netlist of the change equal to the patched RTL (``make equiv-ebp_top_eco EQUIV_NETLIST=.../eco/6_final.v``), and found the release 1.1 netlist not equal to it, as it must::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free
      (not paired one to one), assuming inputs held at constants: scan_en=0, test_mode=0; ... control_rule: off
      (glitches on clocks and resets are not looked for); cells ignored: DECAP*, FILLER*, TAPCELL*; boxes,
      compared at their pins alone: 5
    Verdict: NOT-EQUIVALENT (exit 1)                         (the 1.1 netlist against the patched RTL)

The sign-off's ``equiv`` (against the patched RTL synthesized again) and ``rtl`` (against the patched RTL) checks of the changed top pass, and its ``frozen`` check holds the base layers, pins, outline and clock tree to the routed 1.1 top.
These proofs hold ``scan_en`` and ``test_mode`` at 0, leave the scan outputs uncompared, look for no glitch on clocks and resets, and compare the partitions at their pins.
The change touches no scan, clock or reset net, so scan shift and capture outside the changed cone are unchanged by reasoning, not by proof.
The ECO script stops on a database that it has already changed: run on the changed top, it ended with ``eco: the size term enters at  and , not at one gate each``.

Frozen figures and nets
-----------------------

The sign-off's ``frozen`` check of the changed top (``make signoff`` at ``2ad740e``) compares it with the routed 1.1 top that the change starts from.

.. list-table::
   :header-rows: 1

   * - item or figure
     - goal
     - result
   * - base layers, pins, outline, clock tree
     - unchanged
     - 0 changes each
   * - cells added, removed, moved, resized
     - 0
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 13
     - 13

The 13 nets are the five outputs of the spare gates used, the six signal nets that gain or lose a pin (``hsize[0]``, ``hsize[1]`` and its inverse, ``haddr[0]``, ``haddr[1]`` and ``hwrite``, after their input buffers), and the cluster's two tie nets; the router moved no other wire, and the sign-off's count equals the script's.
``spare_20_high`` lost all its loads and has no wire left.

Timing of the touched paths
---------------------------

The ECO script extracts the top before and after the change and times every path from ``ahb_hsize``, ``ahb_haddr[1:0]`` and ``ahb_hwrite`` (79 endpoints, all on ``ahb_hclk``) at both corners.

.. list-table::
   :header-rows: 1

   * - paths from the size and alignment ports
     - before
     - after
   * - worst setup slack, SS (ps)
     - 657.9
     - 532.9
   * - worst hold slack, FF (ps)
     - 19.0
     - 24.9

The size bits now run about 30 um up to cluster 20 and back, which costs 125 ps of the AHB inputs' ample setup margin and adds some hold margin.
The worst paths of the whole top are elsewhere and did not move.

The sign-off of both tops, from the same ``make signoff`` (runs/signoff.csv), shows what the change kept:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 top
     - 1.2 top
   * - setup slack, func, SS / FF (ns)
     - +0.0307 / +0.2198
     - +0.0307 / +0.2198
   * - setup slack, shift, SS (ns)
     - +6.882
     - +6.811
   * - hold slack, func and shift, SS / FF (ns)
     - +0.0201 / +0.0119
     - +0.0201 / +0.0119
   * - static IR drop
     - 1.25%
     - 1.25%
   * - power at the workload (mW)
     - 513.37
     - 513.39
   * - wire length (um)
     - 225,062
     - 225,258
   * - SLVT share of cells
     - 3.5%
     - 3.5%
   * - die area (um2)
     - 121,302
     - 121,302
   * - workload, indices a clock, hit percent, latency cycles
     - 1.0000, 89.51, 71.84
     - 1.0000, 89.51, 71.84

The 71 ps of shift setup that the 1.2 top gives up lie on the same size-bit paths, whose 2.5 ns input delay in shift leaves 6.8 ns.
Flat timing of every context with the changed top (``make flat-timing-eco``) passed: setup +0.0080 ns at SS in func (+0.0081 with the 1.1 top), hold +0.0209 ns at SS and +0.0090 ns at FF in both modes, setup +6.783 ns in shift (+6.872).
The port budget sheet written from it differs from that of the 1.1 layouts by at most 2.3 ps at any port.
The own layout checks with the changed top (``make checks-eco``: SLVT share, scan shift through all 24 chains, the spare check with the used cells listed, flat timing) passed 10 of 10, and the hand-off views of release 1.2 (``make views-eco``) passed their check's 30 items.

Bench of the patched RTL
------------------------

In the changed top's sign-off of the same ``make signoff`` the twelve bench runs of the patched testbench passed on the patched RTL (chapter Verification, Release 1.2), as did gate-level simulation (24 items).
Coverage reached 789 of 789 lines and 311 of 311 branches, and the mutant check caught 30 of 30 mutants and 19 of 20 in control, with one more proved equivalent in each draw; the survivor is mutant 107, the front-end's all-free flag stuck at 1, which is mutant 106 of the frozen RTL's draw and a listed survivor.
No mutant of the AHB decode survived.
The workload made 521 register transfers beside its bags, 191 of them narrow reads and 189 refused, and its figures are those of release 1.1.

DRC of the rerouted wires
-------------------------

``make drc-eco`` lists the 10 um windows that the rerouted wires cross and those that the changed top's sign-off drc drew (runs/drc-windows-1.2/ebp_top_eco.txt, generated by ``scripts/drc_windows.py`` and ``scripts/eco_windows.py``).
The wires cross seven windows, and the sign-off drc of the changed top drew six of them (0,24 to 0,28 and 1,27), with no marker of a judged rule.
The seventh, 0,29, at the top-left corner, was not drawn, and the kit's deck run by ``scripts/drc_undrawn.py`` on it found only markers of stock rules (runs/drc-undrawn-1.2/ebp_top_eco.txt), as on every undrawn window of release 1.1; the latch-up rule is not judged in that clip (runs/drc-coverage.rst).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - verdict
   * - ``make signoff``, clean checkout, empty build/
     - ``2ad740e``
     - ``make -j3 signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=6`` (103 minutes)
     - SIGNOFF PASS at ``ebp_slice`` (28 passed), ``ebp_frontend`` (28 passed), ``ebp_top`` (29 passed) and ``ebp_top_eco`` (30 passed, frozen, equiv and rtl among them); views of 1.1 and 1.2 30 items each, own layout checks 10 of 10 with each top, flat timing of every session with each top, DRC of the rerouted wires' windows passing
   * - release, changed top
     - ``116da7a``
     - ``signoff run signoff/ebp_top_eco.toml --release -j 12 --out build/signoff/ebp_top_eco.release``, on the layouts of the run above
     - SIGNOFF PASS, 31 passed, lock and record among them (runs/signoff-ebp_top_eco.txt)
   * - CI, fresh clone, empty HOME
     - ``6938a3f``
     - ``HOME= bash .ci/run``, beside the top's sign-off of the run above
     - 13 passed, 0 failed, in 819 s

The commits between ``2ad740e`` and ``116da7a`` change documents, records and the make rule of the change's picture, and of the sign-off's inputs only runs/signoff.csv, which gained the rows of ``ebp_top_eco``.
The release run read signoff/pending as committed, with its one row keyed ``drc-windows``, and named no open item.

Not checked
-----------

- Scan shift and capture through the changed cone were not proved, and no fault simulation was run: six stuck-at faults of the new cone are undetectable by reasoning (chapter Integration).
- The cluster is chosen by name in the ECO script; its distance to the decode is judged only by the timing of the touched paths.
- The slice's ``scan_out`` clock-to-output, which sets the flat setup margin, is unchanged from release 1.1 (runs/scan-out-trace.rst); recovering it needs a change of the routed slice, which this release does not make.

Known faults
------------

- The guard message of the change script prints empty gate names when the size term is not found where the 1.1 netlist has it (``eco: the size term enters at  and , not at one gate each``, quoted above).
  The guard itself stops the script as intended; only the message is wrong.
  The script left main with release 1.3, whose sources carry the change, so the fault is recorded here and not fixed.
  It is rebuilt with the release, as listed in the README.
