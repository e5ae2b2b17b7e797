Lakelet-EPC
===========

.. toctree::
   :maxdepth: 2

   spec
   interface
   protocol_models
   design_review
   integration
   checks
   release
