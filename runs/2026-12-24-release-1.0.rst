Release 1.0 sign-off
====================

Three whole runs were made on the new outline, each with ``make signoff``
on a clean checkout and an empty build folder.

- Commit 17a5908 passed everything (SIGNOFF PASS, 29 checks, every project
  check and the twelve four-state runs), but its IR check was fed at the old
  outline's 107 and 111 points, because the committed feed points had not
  been written again. ``make signoff`` now compares them with the layout
  before the sign-off, and they were written again in 2554a4e.
- Commit 6df706b, with the feed points of the new layout and the mutant
  work, gave SIGNOFF PASS with ``--record`` and wrote ``runs/signoff.csv``.
  A first try with ``--record --release`` together stopped at once, because
  a release compares its figures with the record and cannot write it.
- Commit 40d9eda, which adds that record, ran with ``--release``. This is
  the release run.

::

    signoff run signoff/hoist_sync.toml --release
    PASS  slack        39 of 39 items passed, 104 s
    PASS  clocks       16 of 16 items passed, 175 s
    PASS  mutants      2 of 2 items passed, 212 s
    PASS  ir           2 of 2 items passed, 408 s
    PASS  lvs          12 of 12 items passed, 480 s
    PASS  drc          3 of 3 items passed, 495 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hoist_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release's DRC leaves out the kit's extra rules at this size. The run of
6df706b, on the same layout, ran them and passed (1,432 s), and the record
check of the release found all 19 recorded figures equal.

The layout of the three runs is the same. Their clock reports, timing and
area agree to the last digit, and the broadcast record came out equal but
for its header.

=================================  ===============  ===============
Figure                             6b6e8c4          40d9eda
                                   (old outline)    (release 1.0)
=================================  ===============  ===============
Die (um)                           2130.72 x        2211.84 x
                                   1334.34          1383.48
Starting utilization               49.5%            45.95%
Setup slack, slow (ns)             +0.263           +0.778
Hold slack, fast (ns)              +0.072           +0.119
Shift setup, slow (ns)             +5.02            +4.97
Clock skew, sign-off (ns)          0.293            0.140
Clock skew, clock report (ns)      0.263            0.135
Port skew (ns)                     0.082            0.072
Cell area (um2)                    757,744          748,538
Wire length (um)                   2,548,510        2,478,760
Power, workload (mW)               32.6             32.2
IR drop, worst rail                0.05%            0.05%
Broadcast, longest (um)            2,188            2,519
Broadcast, worst slack (ns)        +0.582           +1.108
Mutants, all / control             27/30, 17/20     27/30, 18/20
DRC, LVS                           clean            clean
=================================  ===============  ===============

The broadcast runs longer because the read registers now sit at the SRAM
pins, and the repeated broadcast has more slack than the SRAM read had
before. The four-state runs, the scan shift through the nine chains, the
unknown-output checks, the clock report against its bound, the utilization
of the L, the latency proof and the mutant proofs passed in the release
run. ``make views`` in the release checkout, after its sign-off, passed every
view check with the figures of the views record::

    gds: notch holds no shape or label on any of 33 layers
    lef: 885 passed, 0 failed
    read: func slow_1p08V_125C, worst setup slack +0.778 ns, worst hold slack +0.369 ns
    liberty: every arc of 169 ports within its budget at 3 corners, clock-to-output ordered slow > typ > fast

Not checked in these runs: dynamic drop, electromigration and crosstalk,
and the abstract in a chip-level placer.
