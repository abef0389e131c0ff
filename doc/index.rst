TL1 texture L1 cache
====================

TL1 is the texture L1 cache of one streaming multiprocessor, built on
ASAP7 at 847 ps in two revisions that share one outline and one set of
pins.

.. toctree::
   :maxdepth: 2
   :glob:

   plan
   interface
   microarchitecture
   integration
   design_review
   verification
   *
