.. ----------------------------------------------------------------------------
.. design_review.rst: review findings, fixes and covering tests
.. ----------------------------------------------------------------------------

======================
Design review findings
======================

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. A second set of cases, found by reading the plan and
the requirements, followed. Each finding is listed below with its failing case,
its severity, the fix and the test or run that covers it. Bench runs are named
by their plusarg (``+test=NAME``) of the top-level testbench.

.. table:: Review findings

   ====  ========  ====================================================  ===================================================  ==========================================
   id    severity  failing case                                          fix                                                  covered by
   ====  ========  ====================================================  ===================================================  ==========================================
   R1    high      Framing by counting 256 words never recovers after    Samples are discarded until a hop-start flag, every  bench runs reset_mid_hop and framing
                   a reset in mid-hop or one lost or extra word.         hop start begins a new hop, and short or long hops
                                                                         are dropped whole and flagged.
   R2    high      New bin centres written in mid-dwell reach the        Every value of a dwell is held in a configuration    bench run config_straddle
                   tracker of the previous dwell, and writes squeezed    set fixed for the dwell at both levels, and the
                   into turnaround cycles can leave a mixed grid.        first pass of a changed dwell carries the apply
                                                                         flag after all partition writes.
   R3    high      Turned accumulator SRAMs run their Metal4 supply      SRAMs stay unturned, R0 above MX, with Metal5        partition floorplan and grid run, the
                   stripes parallel to the Metal5 straps, so none of     straps across their Metal4 pins.                     floorplan check in CI, signoff macros and
                   them reaches the grid.                                                                                     grid items
   R4    medium    One output register for corrections and replies       Correction register, one-entry reply register,       bench run backpressure and its link
                   loses replies under back-pressure and changes         correction first, in_ready low while the reply       checker
                   out_data while out_valid is high.                     register is full, overrun flag.
   R5    medium    The drain of a pass outlasts the turnaround, so the   The control of each pass is kept one pass deep       bench run drain
                   next pass's control sends the last results of a       beside the result registers.
                   dwell to the wrong bank and delays.
   R6    medium    All-zero input or a zero inner neighbour gives a      Zero sum or a peak below threshold gives zero        bench run zero_and_saturation
                   zero divisor and a full-scale loop step, and          discriminators and no loop update, 34-bit sums,
                   saturated peaks read as centred.                      saturated flag, smallest power shift in the
                                                                         specification.
   R7    medium    The flop count at LANES = 4 straddles two chains      Three chains per partition and twelve at the top,    scan insertion report and the CI floorplan
                   of 1,300 flops.                                       set after trial synthesis.                           and scan check
   R8    medium    5% OCV on a 3.4 ns tree with 0.8 ns of shared trunk   Skew measured without derates and split between      skew and insertion script on the routed
                   leaves little of the 0.6 ns skew budget.              levels, OCV taken in the port budgets.               top, flat timing of boundary paths
   R9    low       The latency table undercounted the adjacent-bin       Readout requests leave an east register, and the     bench figure correction_latency_cycles and
                   rereads and launched readout from the west.           table totals 548 cycles.                             the RTL latency assertion
   N1    high      A set of 16 bin-centre writes that straddles the      A COMMIT register: a dwell takes the shadow values   bench run config_straddle
                   start of a dwell is applied half old, half new.       only when a commit follows the last write.
   N2    high      Early-late and adjacent-bin discriminators divided    Both divide by the peak plus both neighbours, and    bench run edges, reference model
                   by the neighbours alone give large errors from        a missing neighbour gives a zero discriminator.
                   sidelobes, and full scale at the grid edges.
   N3    medium    Reset leaves the dwell length at 0, outside 2 to      DWELL_LENGTH resets to 2, and writes outside 2 to    bench run dwell_length
                   256, with no defined dwell end.                       256 are ignored and flagged.
   N4    medium    Readout requests carry no bank, so a search after a   A readout_bank port, driven by the search and held   bench run gap_after_dwell
                   gap can read the previous dwell's bank.               for the scan and both rereads.
   ====  ========  ====================================================  ===================================================  ==========================================

2. Findings at closure
======================

Two findings came from reading the signed-off layout and scripts of run 19.
The table below lists them in the same form.

.. table:: Closure findings

   ====  ========  ====================================================  ===================================================  ==========================================
   id    severity  failing case                                          fix                                                  covered by
   ====  ========  ====================================================  ===================================================  ==========================================
   C1    high      The partition's LEF abstract carries no pin antenna   flow/lef_antenna.py writes each pin's gate and       run 20: the top's antenna check on the
                   figures, so the top's antenna check and repair see    diffusion area into both levels' abstracts, from     partition nets and the stricter antenna
                   no gate behind a partition input, and the stricter    the routed DEF and the kit's cell figures. The       deck as an own check of make signoff
                   deck that showed the merged GDS clean was run once    stricter deck runs in make signoff as an own check.
                   by hand.
   C2    medium    The hold-buffer target counted only cells named       Every hold step lists the cells that it placed, and  run 20: the hold-buffer target with the
                   hold<N>, so buffers placed by the top's hold          the target counts the listed cells that stand in     count by step at both levels
                   mending (hold_mend_<N>) were left out of the figure.  the final database.
   ====  ========  ====================================================  ===================================================  ==========================================
