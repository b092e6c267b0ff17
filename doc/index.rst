Poerava-TCSPC
=============

Poerava-TCSPC is the 32-channel TCSPC event router and histogrammer of a
spectral FLIM detector chip, built in IHP SG13G2.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
   hold_fix
   formal_models
   cycle_model
