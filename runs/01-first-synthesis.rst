First synthesis
===============

The first synthesis of the whole RTL, with every unit at full size, gave
38,209 cells and 466,231 um2 of cells before placement, against the plan's
36,000 cells. The count comes from the flow's synthesis stage, which keeps
the hierarchy until the count is taken (``reports/units.txt``). The run used
ABC's stock delay script at that time.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - Cells
     - Area (um2)
   * - ldpc_decoder
     - 12,000
     - 13,698
     - 181,736
   * - slot_deinterleaver
     - 2,500
     - 637
     - 9,364
   * - byte_output
     - 1,500
     - 1,487
     - 24,672
   * - correlator
     - 5,500
     - 3,631
     - 53,216
   * - peak_unit
     - 3,500
     - 2,862
     - 26,582
   * - pilot_search
     - 6,500
     - 14,227
     - 147,175
   * - ring node and bridges
     - 2,500
     - 740
     - 13,096
   * - domain_control (two)
     - 300
     - 30
     - 694
   * - registers of both domains
     - 2,000
     - 471
     - 6,514
   * - top
     - \-
     - 426
     - 3,182

The pilot search is twice its planned size. Its 65 accumulators of 22 bits
and the 65-entry window of 16-bit powers are 2,754 flip-flops, and each
accumulator adds in two parts for timing. Nothing was cut or padded. NUM_CNU
stays at 8, the only value from 8 to 12 that divides the circulant size of 256.

After the change of ABC script in :doc:`02-first-placement` the same RTL maps
to 57,685 cells in 477,609 um2: more and smaller gates in 2.4% more area. The
specification's planned size follows that count.
