Documents
=========

* Interface (``interface.rst``): ports, link formats and protocol
* Specification (``specification.rst``): the design, with the chapters on links, descriptor receiver,
  lookup, lane pipeline, result transmitter, updates, management, the reference model and budgets under
  ``spec/``
* Pin and bank plan (``pins.rst``)
* Clocks (``clocks.rst``)
* External timing (``timing.rst``)
* Resets (``resets.rst``)
* Floorplan (``floorplan.rst``)
* Design review (``design_review.rst``)
