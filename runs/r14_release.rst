Run 14: release 1.3, both grades signed off from clean checkouts
================================================================

Release 1.3 adds the 1.5 GHz speed grade ``weaver_tldl_1500`` (run 13,
``runs/r13_speed_grade.rst``) beside the released block ``weaver_tldl``. The
RTL, the netlist and the released layout are those of release 1.2.

The released block after the grade's changes
---------------------------------------------

The constraints now take the core period as a variable, the sign-off
configuration shares its common part with the grade's, and the make files
select a grade by ``GRADE``. None of this may move the released build.
``make signoff SIGNOFF_OPTIONS=--record`` ran from a clean clone of commit
1b432dc with an empty ``build/``: synthesis, every layout stage, the GDS,
the hand-off views, the whole sign-off and the project's own checks, in 93
minutes (with another layout run beside it for its first 30 minutes). The
synthesized netlist, ``final.def`` and ``final.gds`` are release 1.2's
files, and ``runs/signoff.csv`` did not change:

.. code-block:: text

   0add8afca7785076d471653eea7e58637bc694981d0d92014bd360c20290da34  build/synth/weaver_tldl.v
   9298ec16c255aa572e0627ce44187e21205b4c331d6f110ebb957f092ded58a5  build/pnr/final.def
   18cf8de8a978ad55aaf6f287c0a312976691332e78b6e5279365b4f0aaa5b043  build/pnr/final.gds

   SIGNOFF PASS weaver_tldl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   hold (final): PASS: 3 figures, each within its target
   cells (final): PASS: 1 figure, each within its target
   clocks (final): PASS: 62 figures, each within its target
   check_floorplan: PASS: 0 misses
   check_handoff: PASS: 104 figures, each within its target
   PASS scan_shift build/pnr/final.v
   PASS reset_x RTL

The commits after 1b432dc up to the grade's sources (56d8424) change no
input of the released build: the specification, the floorplan check's
target for a grade, the CI script and the released layout's checksums,
the path classes and their tests, and the open items. The released
block's release run was not repeated: its layout and figures are release
1.2's (run 12), whose ``--release`` run gave SIGNOFF PASS.

The speed grade
---------------

The grade's whole sign-off and release run came from a clean clone of
commit 56d8424, one after the other (``runs/r13_speed_grade.rst``): SIGNOFF
PASS with 28 checks, then SIGNOFF PASS with 29 and the record 17 of 17.
Its ``final.def`` and ``final.gds`` (cc0bd9ba... and 073c6f72...) equal a
build of the same sources in another folder.

