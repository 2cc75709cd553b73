Coney-PTM documents
===================

Coney-PTM is the partition-tag manager of one LLC slice: two ingress links,
a VMID map, eight hardened tag banks and a PLL, in ASAP7 at 850 MHz.

* `Coney-PTM specification <specification.rst>`_ explains how the block
  works and is built, with its clocking, reset, scan, floorplan, power and
  timing budgets.
* `Coney-PTM interface <interface.rst>`_ specifies everything seen at the
  ports. The testbench and the reference model are written from it, and it
  is authoritative where the two differ.
* `Coney-PTM design review <design_review.rst>`_ records the faults found in
  the plan, their fixes and the runs that cover them.
* `Coney-PTM integration notes <integration.rst>`_ give what the chip must
  provide around the block and the views it receives.
* `Coney-PTM hand-off views <handoff.rst>`_ list the views that the chip
  receives, how they are written and how each was read back.
