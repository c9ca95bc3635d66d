Nausori-LPM documents
=====================

Nausori-LPM is the hashed longest-prefix-match route lookup engine of the
switch, built for ASAP7 at 1.0 GHz. These documents describe it.

* `Nausori-LPM specification <spec.rst>`_ gives the design, its algorithm,
  units, probe loop, clocks and resets, scan, power, floorplan and size.
* `Nausori-LPM interface <interface.rst>`_ gives everything seen at the
  ports and registers, and is the reference for verification.
* `Nausori-LPM design review <design_review.rst>`_ lists the faults found
  in the plan, their fixes and the tests that cover them.
* `Nausori-LPM integration notes <integration.rst>`_ give what chip
  integration needs around the block.
* `Reference models <model.rst>`_ describe the functional and cycle models
  and their figures.
* `Nausori-LPM outline <outline.rst>`_ derives the die, notch, tile size
  and tile placements fixed at RTL freeze.
