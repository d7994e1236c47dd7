.. ----------------------------------------------------------------------------
.. 29_mutant_survivors.rst: tests for the survivors of the second mutant draw
.. ----------------------------------------------------------------------------

==================================================
Run 29: tests for the survivors of a second draw
==================================================

Run 27 drew a second set of mutants (seed 2) on the RTL of release 1.2 and
caught 24 of 30. The same draw on the merged RTL at the start of release 1.3
(``signoff run -j 4 signoff/hop_estimator.toml --only mutants --seed 2``)
gave the same mutants and caught one more, the delay loop's proportional
shift, which the DELAY_KP segment of dwell_length has answered since run 27.
It still missed the bar of 85% over all modules:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 419 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 6 (all): rtl/sample_buffer.sv:123: u_sample_buffer.write_bank stuck at 0
                 as the condition of 'info_apply[write_bank] <= hop_apply'
           note: survivor 96 (control): rtl/correlator_config.sv:41: 'register_number[1:0] == 2'(bin)'
                 stuck at 0, in the logic of correlator_1.u_config.centre_write

The draw left nine survivors, five over all modules and four in control
logic. For each of them the command's equivalence proof reached its CPU limit
of 20 s without a verdict, and the set-aside analysis (a property-directed
search with a limit of 29 s) did not finish either. None was therefore
replaced, and each was traced through the RTL by hand.

New test
========

Three survivors reach an output, and one new segment at the end of
config_straddle answers all three. The case files of the other eleven runs,
the workload among them, are unchanged, and so are the earlier words of
config_straddle.

- Dwell 5 has three hops, so the commit of dwell 6 rides on a first hop held
  in sample bank 1. The bench's two earlier commits on a hop in bank 1
  (dwell 2 of dwell_length and dwell 1 of random_mix) changed no partition
  value that reached a correction word.
- Dwell 6 takes a grid of bin centres moved by 2048 (eight bins) from the
  reset grid. A bin that missed its write keeps its reset centre and sees
  almost none of the signal.
- Dwells 6 to 11 place the signal on the new centres of bins 1, 4, 7, 10, 13
  and 15. Every bin is then a peak or the neighbour of a peak, and each of its
  centre writes reaches the correction word. The bin 1 peak lies at delay -21,
  in lane 3, which bin 0 gives as the lower neighbour.

The generator stops if dwell 6's first hop is not the thirteenth good hop, if
the bin 1 peak leaves lane 3, or if a dwell of the walk does not lock on its
bin and delay. The first two stops were seen with dwell 5 at two hops and the
bin 1 delay at -22. config_straddle now simulates 108,775 cycles instead of
44,661 and takes 3.0 to 4.2 s of CPU instead of 1.2 s. The twelve runs
together take about 21.6 s instead of 19.7 s on one core of a loaded machine,
against the bench's budget of 40 s.

Each answered mutant was applied by hand to a copy of rtl/ (the power unit
and the partition configuration by instance name) and the locked bench was
built on it with Verilator. Each copy fails config_straddle at the words below
and passes it with the committed cases. The clean copy passes with both. The
command's own mutated bench (``+signoff_mutant=N``) fails with the same words.

.. code-block:: text

   m6   BENCH FAIL cycle 65037: correction 6 is ff9640722520a40b status 02, model ff9640211c3013fb status 02
   m7   BENCH FAIL cycle 65054: correction 6 is ff96402417c01949 status 02, model ff9640211c3013fb status 02
   m96  BENCH FAIL cycle 82142: correction 8 is fe9e30873310bd05 status 02, model fe9e20942750d40d status 02

Survivors
=========

The table gives each survivor of the draw with its answer.

.. table:: Survivors of the seed-2 draw and their answer

   ======  ============================================  ============================================================
   mutant  change                                        answer
   ======  ============================================  ============================================================
   6       hop descriptor's apply always written to      caught by config_straddle, correction 6 (the commit on a hop
           bank 0                                        in bank 1 never reaches the partitions)
   7       running-sum gate of bin 0, lane 3 (in         caught by config_straddle, correction 6 (the lower
           correlator_0) stuck closed                    neighbour of the bin 1 peak holds one segment's power)
   96      centre write decode of bin 7 (correlator_1)   caught by config_straddle, correction 8 (bin 7 keeps its
           stuck at 0                                    reset centre)
   2       correlator_3.control_q never reset            differs for one cycle, and only when rst_n rises before a
                                                         clock edge in reset, as a short pulse or the power-on in
                                                         test mode does. A stale write reaches a shadow register,
                                                         which the write phase before every apply rewrites. A stale
                                                         pass start comes without valid samples, so it starts no
                                                         segment and no drain, and the next pass start reloads its
                                                         control
   19      read enable of correlator_2's accumulator     write-through on every drain write, which only a readout
           bank 0 stuck at 1                             of the accumulating bank would return. The top never
                                                         requests one, and the interface specification (section
                                                         2.3) leaves its data unspecified
   22      read enable of sample bank 0 stuck at 1       write-through on every sample write, which only a read of
                                                         the bank being written would return. A bank is written only
                                                         while free and read only while it is replayed
   93      running-sum gate of bin 3, lane 1 also open   the extra load is overwritten at the next pass's first
           on the last segment                           segment, which ignores the running sum
   98      late_pending held only for one cycle          the scan returns one value a cycle without a gap, so the
                                                         late neighbour is always taken in the cycle after the peak
   100     correlator_2's apply taken without the pass   the top sets the apply bit only in a pass-start cycle
           start bit
   ======  ============================================  ============================================================

The other six survivors change no output that the top can produce or that
the specification defines, so no test can reach them. They stay listed, with
the reasons above.

Results
=======

The table gives both draws before and after the new segment. The configured
draw gave the same verdicts with the committed cases, since its five mutants
caught by config_straddle were caught by the run's earlier dwells too.

.. table:: Mutants caught at the top, all modules and control logic

   ===============  ===================  ===================  ===================
   draw             RTL of 1.2 (run 27)  merged RTL, before   merged RTL, after
   ===============  ===================  ===================  ===================
   configured       29 of 30, 18 of 20   29 of 30, 18 of 20   29 of 30, 18 of 20
   seed 2           24 of 30, 16 of 20   25 of 30, 16 of 20   27 of 30, 17 of 20
   ===============  ===================  ===================  ===================

The seed-2 draw now passes both bars (90% against 85%, and 85% against 70%).
The configured draw's survivors are the partition's unreset readout
registers, answered in run 19. The bench passed all twelve runs, with a hop
time of 4,272 cycles and a correction latency of 552 cycles. Coverage reached
99.81% of lines (1,051 of 1,053) and 99.76% of branches (416 of 417), as
in run 27, and the lines not reached are still the two of the pass
sequencer's default state.

Not checked
===========

The gate-level runs were not made, since this build holds no netlist.
config_straddle will take about two and a half times as long there as before.
The reasons for the six unanswered survivors rest on the RTL alone, since the
command's proof did not decide them. The walk makes every bin's centre write
reach an output, but only the lanes of each dwell's peak and neighbours, so a
running-sum gate of another bin and lane can still survive a later draw. The
bin 1 delay was chosen for four lanes, and the generator stops if another
LANES moves that peak out of the last lane.
