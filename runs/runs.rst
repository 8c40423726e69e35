Run table
=========

Every run that decided something, newest first. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 35 ps setup uncertainty, ideal clocks,
scan flops and clock gates in. No run has reached clock tree synthesis, so hold,
DRC and routed figures do not exist yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Record
   * - place-2
     - ``rsq_top``
     - commit 244592b (synthesis of the working tree at that commit)
     - detailed placement, timing repair
     - -0.3
     - -0.3
     - not run
     - not measured
     - not run
     - 77,075 placed, 69.9% utilization
     - trial placement
   * - place-2
     - ``rsq_slice``
     - commit 244592b
     - detailed placement, timing repair
     - +42.7
     - 0
     - not run
     - 0 (global route estimate)
     - not run
     - 33,177 placed, 53.4% utilization
     - trial placement
   * - place-1
     - ``rsq_top``
     - working tree between commits 9b08eaf and 244592b
     - detailed placement, timing repair
     - +2.1
     - 0
     - not run
     - not measured
     - not run
     - 75,361 placed, 69.8% utilization
     - trial placement
   * - place-1
     - ``rsq_slice``
     - working tree at commit 650b9d4
     - detailed placement, timing repair
     - +7.3
     - 0
     - not run
     - 0 (global route estimate)
     - not run
     - 33,047 placed, 53.3% utilization
     - trial placement
   * - buckets
     - bench
     - commit 650b9d4, NUM_BUCKETS 256 and 128
     - bench
     -
     -
     -
     -
     -
     - 31,343 and 27,880 (slice synthesis)
     - NUM_BUCKETS
