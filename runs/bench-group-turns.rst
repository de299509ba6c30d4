Bench case for the picker's turns within a group
================================================

On the mended RTL ``make test`` caught 25 of the frozen level's 30 general
mutants, one fewer than the check needs. Three of the survivors lie in the
mended pacer and picker, and no case reached them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - What it changes at the ports
   * - ``tgen_pacer_picker.sv:74``, bit 0 of ``done_clear_flow`` held at 1 in
       the compare with the candidate
     - a completion of an even flow that waits as the candidate leaves it in
       the candidate register, so it is picked and sends after its completion
   * - ``tgen_pacer_picker.sv:112``, bit 3 of the row pointer held at 1
     - within a group the search starts after the last pick with bit 3 set, so
       flows up to 8 places after it lose their turn to the flows behind them
   * - ``tgen_pacer.sv:149``, the third entry's granted bit 3 read as 0 in the
       queued count
     - a flow queued in the third entry with bit 3 of its granted count set
       reads 8 packets fewer, so a burst of 8 to 11 packets reads as 3 or fewer
       and the flow ahead of it takes another turn while others wait

The case ``group_round`` of frozen/tb.patch answers them from the
specification, section Sender pacer and TX arbiter. Its flows open one at a
time with ``pe_tx_ready`` low and send from a prefix of 128 alone, so no grant
takes a slot and the logged data descriptors give every flow's packets left.
Within a group no flow may start a second turn while another flow of the group
still has packets to send, apart from the one more turn behind a burst of 3
packets or fewer. A flow that completes from packets that the packet engine
delivers while it waits as the candidate must send nothing more. The points are
flows 1, 4, 9, 17, 20 and 25 of group 8 with two flows of group 21, four
candidates that complete (two even and two odd), a burst of 10 packets queued
behind a turn of 40-packet flows of group 8 at four release points a cycle
apart, and four random rows of five flows in one group and two in another.
Three flows of other groups are opened first in the points with rows, so that
they fill both burst entries and the candidate and the picker meets every later
flow already ready.

Results
-------

The mutants were first switched by plusargs in a copy of the RTL outside the
repository and run with ``+test=cases``, which fails on each of the three and
passes without them, at seeds 1 to 3. Then ``make test THREADS=3`` ran twice.
The first run (19 min 49 s) failed only on the pending row of the mutants, under
which nothing failed any more. The second, without that row, read SIGNOFF
PARTIAL in 19 min 31 s, with lock, design, bench (16 of 16), coverage and mutants
passed:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - General mutants caught
     - 25 of 30 (83.3%)
     - 28 of 30 (93.3%)
   * - Control-logic mutants caught
     - 16 of 20
     - 16 of 20
   * - Coverage, lines and branches
     - 99.41%, 98.92%
     - 99.41%, 98.92%
   * - ``+test=cases`` at 850 MHz
     - 451 us
     - 484 us

The mutants report gives the run that caught each:

.. code-block:: text

   BENCH FAIL cycle 386655: data flow 80 packet 16: flow not open
   BENCH FAIL cycle 386477: pacer, flows 1, 4, 9, 17, 20 and 25 of a row: flow 265 (group 8) has sent 0 of 48 packets and waits while flow 257 of its group starts a second turn; last runs 675 x16 257 x16 ...
   BENCH FAIL cycle 395751: pacer, a queued burst of 10 packets: flow 257 (group 8) has sent 16 of 40 packets and waits while flow 262 of its group starts a second turn; last runs 257 x16 262 x16 682 x10

The survivors are the age bit of entry 40 in the idle test and a window macro's
enable held at 1, which by reasoning no output can show (the verification
gaps, section Surviving mutants).
``+test=cases`` passes in the copies of the late change, the metal-only change
and the 1 GHz grade, each built by hand with Verilator from
``make eco-src meco-src fast-src`` (431, 431 and 451 us).

Not checked
-----------

The later levels' benches were not run through ``signoff``, and their mutants
were not run. Which burst entry takes the queued burst of 10 packets follows the
slot phase of the release, so the catch of the queued-count mutant rests on one
of the four release points taking the third entry, which three of three seeds
did.
