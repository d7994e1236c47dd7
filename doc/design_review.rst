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

3. Findings at hand-off
=======================

Release 1.0 was read as a chip integrator reads it, with its abstract, views
and sign-off settings. Seven findings came from that reading and are listed
below in the same form. Release 1.1 carries the fixes, and the RTL is
unchanged.

.. table:: Hand-off findings

   ====  ========  ====================================================  ===================================================  ==========================================
   id    severity  failing case                                          fix                                                  covered by
   ====  ========  ====================================================  ===================================================  ==========================================
   H1    high      The top's TopMetal2 supply straps stop 4.8 um inside  The straps run to the west and east edges, and       make chip-trial on the 1.0 and 1.1
                   the west and east edges under an obstruction of the   flow/lef_outline.py sets every obstruction to the    abstracts (run 24), and lef_outline.py,
                   whole outline. TopMetal2 is the kit's top metal, so   outline and cuts TopMetal2 clear of the straps. The  which stops the abstract stage when a
                   the chip has no legal way to join the supply.         script stops if a strap does not reach both edges.   strap stops short
   H2    high      The IR drop was computed with every strap fed along   The top is fed at both ends of each TopMetal2        sign-off ir in the release run, and make
                   its whole length (0.05%), which no chip grid does.    strap, and a partition where the top's straps via    checks supply-sources, which fails when
                                                                         down onto its TopMetal1 pins. The feed points are    the feed points differ from the layout
                                                                         read off the top's DEF by a script.
   H3    medium    The sign-off command does not judge current density   scripts/current_density.py judges every resistor of  make checks current-density, seen to fail
                   in the supply wires and vias.                         the IR step against the technology LEF's DC limits.  on a LEF without a limit and on raised
                                                                                                                              currents (run 24)
   H4    high      The hand-off SDC files source the sign-off command's  Each hand-off SDC is sign-off's own effective        the plain-OpenSTA check in make handoff,
                   helper by an absolute path, so they cannot be read    constraints, one per mode and corner, with every     seen to fail on an SDC that sources the
                   on another machine.                                   boundary delay resolved to a reference pin.          helper (run 24)
   H5    medium    The top's Liberty views give scan_en no arc, so the   A test view of each level, written from the shift    the pin notes of make handoff, which fail
                   chip cannot time the scan enable. Functional views    constraints with test_mode at 1 and scan_en free,    when a functional view times scan_en or a
                   written with scan_en free made the top's repair       stands beside each functional view. test_mode is     test view does not (run 23, run 24)
                   start 1.57 ns worse and stop, and scan_en misses      stated as a static pin.
                   setup by 2.58 ns at 115 MHz at the top's port.
   H6    medium    Input constraints in the views are scalars, and the   The top's hand-off views give every constraint as a  top_model_vs_netlist.rpt and
                   partition model reads up to 0.305 ns more setup       table over the input transition. The causes and      model_vs_flat.rpt in make handoff, with
                   slack than flat timing. The top's own view was never  the margin by path class are given in the            the margins in the integration notes
                   compared with its netlist.                            integration notes.
   H7    low       The kit's extra DRC rules were never run to the end   Runs of the extra rules on the 1.1 and 1.3 top GDS   runs 25 and 33
                   on the top's GDS.                                     with doubled time-outs, recorded in the run table.
   ====  ========  ====================================================  ===================================================  ==========================================

4. Findings on the release 1.2 ECO
==================================

The plan of the clip flag ECO (specification, section 11) was reviewed once,
against the released design's documents, RTL and scripts. The five findings
are listed below in the same form. Release 1.2 carries the fixes.

.. table:: ECO findings

   ====  ========  ====================================================  ===================================================  ==========================================
   id    severity  failing case                                          fix                                                  covered by
   ====  ========  ====================================================  ===================================================  ==========================================
   E1    high      A clip in sample 255 of a dwell's last hop is         The sample buffer stores the clipped register ORed   bench run gap_after_dwell (a clip in the
                   reported in no word: in that cycle the input link     with the completing word's own compare.              completing word and in the next word,
                   clears its window flags while the sample buffer                                                            with the next word at once and after a
                   stores them as they stood before the word.                                                                 wait), seen to fail with the OR removed
   E2    high      The hand-off refuses a top whose Liberty times        make handoff writes the ECO'd top's views, reads     make handoff in the release build, seen
                   out_status[7] or whose netlist does not tie it, and   from the netlist whether out_status[7] is tied or    to fail on a view with the arc and a tied
                   reads only the base top's database.                   driven by a port buffer, and then expects no arc or  netlist, and on a view without it and a
                                                                         out_status[6]'s clk arcs. The reserved-bit           buffered netlist; the arc is listed in
                                                                         statements are dropped.                              the integration notes
   E3    medium    The new output register would drive out_status[7]     A port buffer of out_status[3]'s master              sign-off electrical and port-budget
                   directly, where sign-off wants a buffer at every      (sg13g2_buf_1) beside the pin, counted among the     items on the ECO'd top
                   switching port.                                       cells added.
   E4    medium    Most leaves of the output link's gated clocks hold    Each new flop takes the nearest leaf of its          sign-off electrical items, and the skew,
                   eight sinks, so a flop on its counterpart's leaf      counterpart's clock group with fewer than seven      insertion and hold-cell targets of make
                   breaks the kit's fanout limit on the clock net.       loads, leaving room for an antenna diode.            checks-clipped on the ECO'd top
   E5    low       With out_ready low over two dwell ends, a clip in     On an overrun the new word's clipped bit is ORed     bench run backpressure (two dwell ends
                   the first dwell is lost when the second's word        with the replaced word's, and the interface says     with out_ready low, a clip only in the
                   replaces it.                                          that clipped then covers both windows.               first), seen to fail with the OR removed
   ====  ========  ====================================================  ===================================================  ==========================================

5. Findings on the release 1.3 power recovery
=============================================

The plan of the power recovery (specification, section 12) was reviewed once,
against release 1.2's documents and run 28's figures. The five findings are
listed below in the same form. Release 1.3 carries the fixes.

.. table:: Power recovery findings

   ====  ========  ====================================================  ===================================================  ==========================================
   id    severity  failing case                                          fix                                                  covered by
   ====  ========  ====================================================  ===================================================  ==========================================
   P1    high      The top's tree balanced at CTS with the routed trim   The top's tree keeps its CTS balance to the          run 30 (the trim's group targets at CTS:
                   dropped: run 16 left the top's registers 0.25 ns      partition latency budget and the routed trim as      552 pads, insertion 5.29 ns, setup
                   and its SRAMs 0.9 ns ahead of the partitions on       its correction. Group targets set at CTS on          -1.638 ns, rejected); targets script
                   estimates alone, so skew, the SRAMs' 0.20 ns lead     estimates were tried and rejected. Clock levers      and flat timing on the routed top of
                   and the partition latencies break once routed.        were accepted only on routed, extracted skew,        run 32; pads, hold buffers and clock
                                                                         latency spread, SRAM read slack and hold share.      power against run 28 in run 32
   P2    high      Levers judged with the 1.2 activity miss the nets     make power-report simulates the fixed workload on    run 30 (baseline and each lever at its
                   that new gates create, and at placement the clock     the stage's own netlist. The baseline is the         stage), the sign-off power of run 32
                   is ideal, so the clock levers show nothing.           merged head built with no lever. Logic levers are
                                                                         judged at placement, clock levers after CTS and
                                                                         hold repair, and all on the routed database.
   P3    medium    The sign-off figure counts four copies of             make power-copies signs off the partition's power    run 32 and the README's power table
                   correlator_0, which carries the signal peaks, and     with each copy named and reports the sum beside
                   the two-hop dwell makes once-a-dwell savings as       the sign-off figure. No lever of 1.3 depends on
                   large as they can be.                                 the dwell length (section 12.3).
   P4    medium    Clock leaves packed to eight loads get an antenna     Leaf clusters of at most seven sinks. Branch nets    sign-off electrical items of both levels
                   diode after routing and hold nine, which fails the    of eight are kept and reported, and none of them     and make checks clock-fanout (loads and
                   electrical check.                                     got a diode.                                         diodes on each clock net), run 32
   P5    medium    Downsizing by the top's own timing slows the          Downsizing was not taken: the partition's repair     flat timing across both levels, func and
                   corridor repeaters and partition-pin drivers, where   buffers draw 0.185 mW of internal power, so the      shift, both corners, every port budget,
                   the partition's model claims slack that flat timing   lever could not pay (run 30). No cell was resized    run 32
                   does not have.                                        by the top's own timing for power.
   ====  ========  ====================================================  ===================================================  ==========================================
