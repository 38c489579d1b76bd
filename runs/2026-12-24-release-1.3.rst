Release 1.3 release run
=======================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
ff9ea05, with an empty build folder and an empty HOME. It built releases
1.0, 1.1, 1.2 and 1.3 from the committed files and exited 0 after 6,625 s
(110 minutes). The checkout stayed clean.

=====================  ============  ======  =======  ======  ======  ==========
Configuration          Verdict       Checks  Frozen   Goals   Record  Own checks
=====================  ============  ======  =======  ======  ======  ==========
``hoist_sync``         SIGNOFF PASS  30      -        5/5     19/19   pass
``hoist_sync-eco``     SIGNOFF PASS  31      7/7      11/11   19/19   pass
``hoist_sync-rel12``   SIGNOFF PASS  31      4/4      5/5     19/19   pass
``hoist_sync-rel13``   SIGNOFF PASS  31      15/15    13/13   19/19   pass
=====================  ============  ======  =======  ======  ======  ==========

Each release also passed its floorplan check (with its self-test, whose
spoiled copy fails on the notch and on a turned SRAM as it must), its
equivalence of the final netlist with its RTL, every project check and
its twelve four-state runs. For release 1.3 the project checks include
the spare check in its revision mode (42 complete groups, revision 0x03)
and the scan check's self-test on the 1.3 netlist, and the mask list gave
Metal2, Metal3, Via1 and Via2 and passed (73 s).

The final DEFs are those of the working builds: release 1.2 7910299d...,
release 1.3 2a3757c8... Release 1.3 keeps release 1.2's figures: setup
+0.497 ns, hold +0.104 ns, 32.35 mW.

``make rel13-views`` in the same checkout then wrote the views of release
1.2 and of release 1.3 (GDS, LEF, Liberty of the three corners, netlist,
SPEF, SDC of both modes), each checked. The 1.3 abstract equals release
1.2's in all 175 pins and the outline, antenna figures included, and the
1.2 abstract equals release 1.0's in pins and outline (its antenna figures
differ, as before).

The release DRC of each configuration left out the kit's extra rules
("this is a release of over 10,000 cells"), as in the earlier release
runs. The record run of 226ac5e ran them on the same 1.3 layout and passed
(*Hoist-SYNC runs*, Release 1.3 metal revision).
