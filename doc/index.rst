==========
Ancud-CE
==========

Ancud-CE is the high-speed-train channel estimator and radio link monitor of one component carrier
of an LTE/NR modem, built flat on ASAP7.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   memory_test
   design_review
