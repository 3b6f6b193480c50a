cmmb_sync
=========

cmmb_sync is the beacon synchronizer and control-channel LDPC decoder of a
CMMB mobile TV receiver, built in sky130 with ten SRAM macros. The plan is
the specification, with its floorplan and clocking, and the interface is the
authority for everything seen at the ports and registers. The records of the
runs that decided something, with a table of all runs, are kept in the
``runs`` directory of the repository, beside this one.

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

.. toctree::
   :maxdepth: 1
   :caption: Implementation and checks

   physical
   backend
   checks
   verification

.. toctree::
   :maxdepth: 1
   :caption: Hand-off and review

   integration
   design_review
