Mutant survivors
================

The sign-off tool's mutant check draws mutants of the RTL and runs the
top-level testbench on each of them. That bench sees the block only at its
ports, and four drawn mutants pass it on releases 1.0, 1.1 and 1.3 and on the
compact derivative, which reads 1.3's RTL. The power-recovered level's draw
of 2026-12-23 leaves the last two of them, and its draw in run F20 three. The project's rule is that a survivor gets a
better test, while the design and the draw stay as they are. We added a
white-box testbench that looks inside the block by hierarchical names, one
patch for each mutant and make rules that run both on the RTL of every
level.

========  ==============================================  ================================================
Mutant    Drawn as                                        Killed by
========  ==============================================  ================================================
A         ``mbd_clock_gate.sv:9``, the clock at pin CLK   every descriptor entry changes only at a rising
          of entry 21's gate cell inverted                edge of the queue clock
B         ``mbd_ring_node.sv:408``, bit 14 of the high    every counter carries into each of bits 16 to
          half's adder stuck at 0 (counter bit 30)        31, and a drop carries 0x35 into bit 30
C         ``mbd_sync.sv:16``, the reset of read pointer   the first clock edge of a reset clears every
          bit 1's synchronizer in the MAC domain stuck    synchronizer stage, loaded with the complement
          at 0                                            of its reset state just before that edge
D         ``mbd_fragment_lane.sv:311``, the reset loop    every slot of both lanes' read-ahead buffers
          of the sub-6 read-ahead buffer starts at slot   reads zero with the reset held, after a
          1                                               non-zero word was loaded before the reset
========  ==============================================  ================================================

Cause
-----

None of the four changes what the ports see in a run of the top-level
bench. Entry 21 with the inverted gate clock loads the same descriptor half a
cycle early, at the falling edge, and the entry is read only after the next
rising edge. Bit 30 of a counter is reached only after 2\ :sup:`30` events.
The stuck synchronizer reset is masked twice: ``mac_tready`` stays low until
the core has left reset, and within two MAC cycles the stage takes the read
pointer, which is itself zero in reset. Slot 0 of the read-ahead buffer keeps
its word through the reset, but the lane always writes a slot before it
reads it.

Fix
---

``tb/mbd_whitebox_tb.sv`` drives the block with the top-level bench's MAC
driver, framers, ring master and scoreboard, and binds a watcher into every
instance of three modules: ``mbd_sync`` (96 instances),
``mbd_descriptor_queue`` and ``mbd_fragment_lane`` (both lanes). It runs in
three steps, about 23 us of simulated time:

1. Traffic: 64 packets of 64 to 286 bytes, more than the 48 descriptor
   entries, so the write pointer wraps. Each entry's value may change only in
   the time step of a rising edge of the queue clock, and every entry must
   have held a descriptor by the end.
2. Counters: each of the eight counters is loaded with 2\ :sup:`n` - 1 and
   given one event in its event register, for n from 16 to 31, and must read
   2\ :sup:`n` two edges later (128 carries). Then the counters are loaded
   with 2\ :sup:`30` - 1, one errored packet is sent, and all eight are read
   over the ring. 0x35 must read 0x40000000 and the other seven 0x3FFFFFFF.
3. Reset: every slot of both read-ahead buffers is loaded with a non-zero
   word while the lanes are idle, and all four reset inputs are asserted
   together. Each synchronizer is loaded with the complement of its reset
   state at the first falling edge of its own reset, because a state loaded
   earlier would be shifted out by its input. Every clock edge taken in reset
   must leave the reset state, and every buffer slot must read zero with the
   reset held. The seven reset synchronizers in ``u_clocking`` have no reset
   input, and they must hold the asserted reset in every stage instead.

Registers are loaded by force and release, and each load is read back, so a
load that does not take fails the run. Every watched instance must pass its
check, or the run fails with the instance's name.

The mutants are patches in ``tests/cases/`` that make applies to a copy of
each level's RTL:

============================  ===================================================  ==========
Patch                         Change                                               Levels
============================  ===================================================  ==========
mutant_gate_clock             entry 21's gate gets the inverted clock              all four
mutant_counter_bit30          bit 14 of the high half's sum masked, all counters   1.0, 1.1, 1.3
mutant_counter_bit30_lp       the same in the level's gated counter                1.5
mutant_sync_reset             the reset condition of read pointer bit 1's          all four
                              synchronizer held false
mutant_buffer_reset           the buffer reset loop starts at slot 1               all four
============================  ===================================================  ==========

``make mutant-checks`` runs the bench on ``rtl/`` and on the patched copies
of 1.1, 1.3 and the power-recovered level, and every check must pass. ``make
mutant-checks-fails`` applies every patch to every level and requires each
run to end in failed checks with that mutant's own message. A patch that does
not apply, a survivor, a timeout or a run with no result line fails the
target.

Run
---

On 2026-12-23, on this build (commit 3144cb4 with the bench, patches and
rules of this record in the working tree), ``make mutant-checks
mutant-checks-fails`` took 13 s, with the simulator on one thread. It
printed:

.. code-block:: text

   pass ./rtl: 1 of 1 descriptor queues checked, 2 of 2 read-ahead buffers checked, 96 of 96 synchronizers checked
   pass build/eco1/src/rtl: 1 of 1 descriptor queues checked, 2 of 2 read-ahead buffers checked, 96 of 96 synchronizers checked
   pass build/eco3/src/rtl: 1 of 1 descriptor queues checked, 2 of 2 read-ahead buffers checked, 96 of 96 synchronizers checked
   pass build/compact_lp/src/rtl: 1 of 1 descriptor queues checked, 2 of 2 read-ahead buffers checked, 96 of 96 synchronizers checked
   mutant checks: 4 of 4 levels pass
   killed mutant_gate_clock on ./rtl: u_descriptor_queue: entry 21 changed to 0000000 at a falling edge, not at a rising clock edge
   killed mutant_counter_bit30 on ./rtl: counter 35 reads 00000000 over the ring after an errored packet, expected 40000000
   killed mutant_sync_reset on ./rtl: u_ingress.g_read_pointer_sync[1].u_sync: stage is 10 after a clock edge in reset, expected 00
   killed mutant_buffer_reset on ./rtl: u_fragmenter.u_lane_s6: read-ahead slot 0 holds a5a5a5a5a5a5a5a4 with the reset held, expected 0
   killed mutant_gate_clock on build/eco1/src/rtl: u_descriptor_queue: entry 21 changed to 0000000 at a falling edge, not at a rising clock edge
   killed mutant_counter_bit30 on build/eco1/src/rtl: counter 35 reads 00000000 over the ring after an errored packet, expected 40000000
   killed mutant_sync_reset on build/eco1/src/rtl: u_ingress.g_read_pointer_sync[1].u_sync: stage is 10 after a clock edge in reset, expected 00
   killed mutant_buffer_reset on build/eco1/src/rtl: u_fragmenter.u_lane_s6: read-ahead slot 0 holds a5a5a5a5a5a5a5a4 with the reset held, expected 0
   killed mutant_gate_clock on build/eco3/src/rtl: u_descriptor_queue: entry 21 changed to 0000000 at a falling edge, not at a rising clock edge
   killed mutant_counter_bit30 on build/eco3/src/rtl: counter 35 reads 00000000 over the ring after an errored packet, expected 40000000
   killed mutant_sync_reset on build/eco3/src/rtl: u_ingress.g_read_pointer_sync[1].u_sync: stage is 10 after a clock edge in reset, expected 00
   killed mutant_buffer_reset on build/eco3/src/rtl: u_fragmenter.u_lane_s6: read-ahead slot 0 holds a5a5a5a5a5a5a5a4 with the reset held, expected 0
   killed mutant_gate_clock on build/compact_lp/src/rtl: u_descriptor_queue: entry 21 changed to 0000000 at a falling edge, not at a rising clock edge
   killed mutant_counter_bit30_lp on build/compact_lp/src/rtl: counter 35 reads 00000000 over the ring after an errored packet, expected 40000000
   killed mutant_sync_reset on build/compact_lp/src/rtl: u_ingress.g_read_pointer_sync[1].u_sync: stage is 10 after a clock edge in reset, expected 00
   killed mutant_buffer_reset on build/compact_lp/src/rtl: u_fragmenter.u_lane_s6: read-ahead slot 0 holds a5a5a5a5a5a5a5a4 with the reset held, expected 0
   mutant checks: 16 of 16 mutant runs killed

Entry 21 is first caught at the power-on reset, which it takes at a falling
edge. The stuck synchronizer reset also shows in four-state simulation from
power-on, where its stage stays unknown through the reset. The message
required above is the one from the loaded stage.

=======  ===============================  ===============================
Mutant   Top-level bench (sign-off draw)  White-box bench, all four levels
=======  ===============================  ===============================
A        survives                         killed
B        survives                         killed
C        survives                         killed
D        survives                         killed
=======  ===============================  ===============================

Not checked
-----------

- The sign-off tool's draw was not run again. It runs only the top-level
  bench, which may not look inside the block, so it still lists these
  mutants as survivors. The drawn lines above are from its mutant runs of
  2026-12-23 on every level (for 1.0, the one in ``make test``).
- The watchers rely on bind, upward hierarchical names and force on
  registers, so the bench runs in the simulator of the project's own checks
  and not in the sign-off tool's.
- Only a reset of all four domains together is exercised. A reset of one
  domain alone is left to the top-level bench.
- The reset synchronizers are checked only for the asserted reset in every
  stage with the reset held.
- The counters' low half is checked only through its wrap from 0xFFFF, not
  bit by bit, and no counter is taken through 2\ :sup:`32`.
- Patches A and C change one instance each, as drawn. Patch B changes all
  eight counters, and patch D both lanes, so its runs also report the E-band
  lane's slot 0. The required message is the sub-6 lane's.
