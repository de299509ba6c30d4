Pairing of the netlist with the RTL
===================================

The ``rtl`` check of the second whole sign-off run (record Repair of the routed database) left 4,594 of 7,968
registers and 120 of 1,328 macro inputs unpaired with the RTL, and failed on four registers whose next states
differed. Its list of unproved points (``points.txt`` in the check's folder) named the roots::

    differs registers u_active_set.entry_age[0]
    differs registers u_active_set.entry_age[1]
    differs registers u_active_set.entry_age[2]
    differs registers u_receive.u_refill.pointer_group_one_hot
    only in the final netlist: u_active_set.entry_age[0][0]
    ...

Each later run below is ``signoff run --only rtl`` on the power-grid checkpoint (``5_pdn.odb``) of a scratch
build of the changed RTL, which holds the synthesized and scan-inserted netlist, about 4 minutes each.

Active-set ages
---------------

The ages were an unpacked array of two-bit words, ``entry_age [ACTIVE_ENTRIES]``. Synthesis turned it into
flops named ``entry_age[BIT][ENTRY]``, while the check reads the RTL's array as words, so no age flop found its
partner and every register fed by an age was left unpaired. The ages are now one packed vector of
``2 * ACTIVE_ENTRIES`` bits, entry i at bits ``2i`` and ``2i + 1``, with the same function. The run then paired
all but one register and reported 33 that differed: ``u_receive.u_refill.word[0]`` to ``word[30]`` and
``word_masked``.

Refill pointer masks
--------------------

Those 32 registers are the ones whose next state reads ``chosen_masked``, which reads the refill pointer's group
one-hot. Bit 0 of that one-hot and bit 0 of the upper-group mask have the same next state (both mean that the
pointer is in group 0), and synthesis keeps one flop for the two. A ``[[retimed]]`` entry for the one-hot bit was
tried first; it matched the RTL's register but left the same 33 registers differing, so it was taken out. The RTL
now keeps bit 0 only in the one-hot register, and the mask register holds bits 1 to 31, with the same function.
The run then passed every item; eight points rest on 20,000 random cycles, the open control's allowance register
bits 8 to 15. The synthesized netlist has 49,720 cells, against 50,154 with the first change alone.

The RTL was frozen at commit e0234c8, and the outline with it, a die of 244.512 x 164.160 um around a core of
240.192 x 159.840 um. After freeze an RTL change needs a reason from a report, a review or a failing test, and the
late change is taken as an ECO (runs/eco-prefix.rst). Both changes above come after RTL freeze, each for this
report of the check, and both are in commit 798db25. Neither changes the function. Both are renamings or a removed
duplicate register; the bench, coverage and mutants were run again on the changed RTL (record Clean rebuild and
whole sign-off run).
