==================
tgen documentation
==================

tgen is the transport emulation engine of the network test appliance, a flat
hard block that emulates both ends of a receiver-driven RDMA transport for up
to 1,024 flows on one 800 Gb/s test port. Its documents are these:

* `Specification <spec.html>`_ gives the design, the memory
  schedule, the pipeline, clocks, resets, test, the floorplan and the budgets,
  and the speed grade at 1 GHz, ``tgen_fast``.
* `Interface <interface.html>`_ gives what is seen at the
  ports and registers.
* `Integration notes <integration.html>`_ give what the
  chip must provide.
* `Design review <design_review.html>`_ gives the
  review findings and their fixes.
* `Model check <model_check.html>`_ gives the Murphi
  models of the protocol and the update pipeline, and what they found.
* `Verification gaps <verification_gaps.html>`_ gives the cases that
  the testbench and the models leave unchecked.
* `Spare cells <spare_cells.html>`_ gives the spare clusters in the base
  layers, their cells, places and checks.
* `Building tgen <build.html>`_ gives the make targets, the synthesis
  settings and the repository's folders.
