Sizing of the active set
========================

``ACTIVE_ENTRIES`` is set from the synthesized cell count, so that the whole block comes nearest the
specification's estimate of 50,000 cells. Each count below is the total of ``build/tgen/reports/synth_stat.txt``
(``make synth``), macros included, on the RTL of the commit that sets the value, except where noted.

.. list-table::
   :header-rows: 1

   * - ``ACTIVE_ENTRIES``
     - Cells
     - RTL
   * - 64
     - 54,005
     - before the write-back skip of the update pipeline
   * - 48
     - 49,715
     - before the write-back skip
   * - 49
     - 49,567
     - with the write-back skip
   * - 51
     - 49,758
     - with the write-back skip
   * - 51
     - 52,384
     - with idle removal, the zero-allowance placement and the held-grant reuse wait
   * - 42
     - 49,316
     - as above
   * - 44
     - 50,095
     - as above
   * - 45
     - 49,893
     - as above
   * - 46
     - 50,797
     - as above
   * - 47
     - 51,211
     - as above

From 48 to 64 entries each entry costs about 268 cells. Between 49 and 51 entries the count moved by only 191
cells, because ABC's mapping varies by a few hundred cells from one netlist to the next. At that noise no
count between 49 and 52 entries can be told apart from 50,000 with confidence, so the value was set from the
slope: 51 entries, measured at 49,758 cells. The placed design at 51 entries reads WNS +14.0 ps and TNS 0 at the
slow corner with ideal clocks after detailed placement, at 51.9% utilization and 6.3% SLVT cells.

The idle removal of the active set adds an age of two bits to each entry with its shift multiplexer, and the
idle tick, the held-grant wait and the ``IDLE_TIMEOUT`` register add three 32-bit counters and a register.
At 51 entries the block then synthesized to 52,384 cells, 4.8% above the estimate. From 42 to 47 entries the
count moved between 192 and 900 cells for each step, again by ABC's variation, and 44 entries came nearest
50,000 at 50,095 cells, 0.2% above it, so ``ACTIVE_ENTRIES`` is 44. Each count of the second series is from
``make synth THREADS=1`` on the RTL of the commit that sets 44, with only the parameter changed.
