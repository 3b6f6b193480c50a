cmmb_sync
=========

cmmb_sync is the beacon synchronizer and control-channel LDPC decoder of a
CMMB mobile TV receiver, built in sky130 with ten SRAM macros.

.. toctree::
   :maxdepth: 1
   :caption: Specification

   plan
   interface
   sync_estimation
   pilot_search
   slot_io
   decoder
   stop_and_reset
   physical
   verification

.. toctree::
   :maxdepth: 1
   :caption: Hand-off and review

   integration
   design_review
