.. ----------------------------------------------------------------------------
.. interface.rst: ports, registers and word formats
.. ----------------------------------------------------------------------------

======================
Bensheim-TDE interface
======================

1. Top-level ports
==================

The ports of ``hop_estimator`` are listed below. All are synchronous to the
rising edge of clk except rst_n.

.. table:: hop_estimator ports

   ===========  ===  =====  =====  ====================================================
   port         dir  width  edge   use
   ===========  ===  =====  =====  ====================================================
   clk          in   1      west   115 MHz clock
   rst_n        in   1      west   asynchronous reset, active low
   in_valid     in   1      west   input word valid
   in_ready     out  1      west   input word accepted when in_valid is also high
   in_data      in   24     west   input word (section 3)
   out_valid    out  1      east   output word valid
   out_ready    in   1      east   output word taken when out_valid is also high
   out_data     out  64     east   correction word or configuration reply (section 5)
   out_status   out  8      east   word kind and flags (section 5.3)
   scan_en      in   1      south  scan shift enable
   test_mode    in   1      south  test mode (reset synchronizer bypass)
   scan_in      in   12     south  scan chain inputs
   scan_out     out  12     south  scan chain outputs
   ===========  ===  =====  =====  ====================================================

A transfer happens on a rising edge at which valid and ready are both high. The
design does not require the sender to hold a word once it has raised valid.

2. Link behaviour
=================

2.1 Input link
--------------

in_ready is low while the top is in reset and for eight cycles after its reset
is released, while neither sample bank is free, while the reply register is
full, and from the acceptance of a configuration read until one cycle after its
reply is loaded into the output register. It is high otherwise. A sample bank is
busy from the completion of a good hop in it until it becomes free, and a bank
that is receiving a hop or held a dropped one is free. Sample words are framed
as the specification describes (hop framing). A word of the reserved type 11 is
accepted and ignored.

A sample bank becomes free in the cycle after the last accumulator write of the
hop that it held. In a sustained workload with the input backlogged, in_ready
therefore rises once per hop, exactly one cycle after the last accumulator write
of the hop that left the bank.

2.2 Output link
---------------

The output link has a correction register, a one-entry reply register and the
output register that drives out_valid, out_data and out_status. When the output
register is empty, or is taken in the current cycle, it loads the correction
register if that is full, and otherwise the reply register. A waiting
correction word therefore goes first.

out_data and out_status stay stable while out_valid is high. A correction word
that is ready while the correction register still holds one not yet presented
replaces it, and the new word carries the overrun flag. Correction words carry
absolute values, so the newest one is always the one to keep.

The order of correction words among themselves, and of replies among
themselves, is the order of their dwells and reads. The order of a reply against
a correction word is free: the bench compares the two streams separately.

2.3 Requests that meet
----------------------

The cases in which two requests meet on one register or resource are listed
below with their outcome.

.. table:: Requests that meet

   ===================================================  ===============================================
   case                                                 outcome
   ===================================================  ===============================================
   write to a shadow register during a dwell            the dwell keeps its set, the write waits for a
                                                        commit and a later dwell
   write after COMMIT, before the dwell's first hop      the commit is withdrawn, and the set waits for
   completes                                            the next commit
   COMMIT while a commit is pending                     no change
   read and write of one register                       in word order: a read returns the shadow value
                                                        after every earlier write
   correction word and reply ready together             the correction word goes first
   new correction word while one waits unpresented      the new word replaces it, with overrun set
   new correction word in the cycle in which the        the waiting word is presented, and the new one
   waiting one is loaded into the output register       waits without overrun
   configuration read while the reply register is full  not accepted (in_ready low)
   reset during traffic                                 the hop in flight, the dwell in progress, the
                                                        search and any waiting word are abandoned
   readout of the bank that is accumulating             accumulation wins, readout_data is unspecified
                                                        (the top never requests it)
   ===================================================  ===============================================

3. Input word
=============

The input word has one of four types, given by in_data[23:22].

.. table:: Input word types

   =====  ======================  ==================================================
   type   name                    fields
   =====  ======================  ==================================================
   00     sample                  [21] hop start, [20] hop end, [19] reference chip
                                  (0 for +1, 1 for -1), [18:16] ignored, [15:8] Q,
                                  [7:0] I (8-bit signed)
   01     configuration write     [21:16] register, [15:0] value
   10     configuration read      [21:16] register, [15:0] ignored
   11     reserved                ignored
   =====  ======================  ==================================================

4. Configuration registers
==========================

Writes go to the shadow registers, and reads return the shadow value in a reply.
A write to an address not listed, or a DWELL_LENGTH write outside 2 to 256, is
ignored and sets the configuration error flag of the current dwell. Reads of an
address not listed return zero.

.. table:: Configuration registers

   ==========  ================  ======  ==================  ===================================================
   address     name              bits    reset               use
   ==========  ================  ======  ==================  ===================================================
   0x00-0x0F   BIN_CENTRE[k]     15:0    (2k - 15) x 128     centre of bin k, signed, 2^-16 cycles per sample
   0x10        DWELL_LENGTH      8:0     2                   good hops per dwell, 2 to 256
   0x11        POWER_SHIFT       3:0     0                   right shift of each hop power
   0x12        THRESHOLD         15:0    0                   detection threshold, compared with P / 2^16
   0x13        DELAY_GAINS       7:0     0x41                [3:0] DELAY_KP, [7:4] DELAY_KI (shift counts)
   0x14        FREQUENCY_GAINS   7:0     0x41                [3:0] FREQUENCY_KP, [7:4] FREQUENCY_KI
   0x1F        COMMIT            0       0                   write (any value): mark the shadow values
                                                             complete; read: 1 while a commit is pending
   ==========  ================  ======  ==================  ===================================================

Bits above those listed are ignored on write and read as zero, except that
DWELL_LENGTH is range-checked on the whole 16-bit value. A write to COMMIT
does not withdraw a pending commit, and an ignored write does not either.

5. Output word
==============

5.1 Correction word
-------------------

One correction word leaves for every dwell.

.. table:: Correction word

   ==============  =====  =========================================
   out_data bits   width  field
   ==============  =====  =========================================
   63:44           20     tau, delay estimate, 1/256 chip
   43:20           24     f, frequency estimate, 2^-24 cycles/sample
   19:0            20     r, frequency rate, 2^-24 cycles/sample
   ==============  =====  =========================================

5.2 Configuration reply
-----------------------

.. table:: Configuration reply

   ==============  =====  ==========================
   out_data bits   width  field
   ==============  =====  ==========================
   63:22           42     zero
   21:16           6      register address
   15:0            16     register value
   ==============  =====  ==========================

5.3 Status
----------

.. table:: out_status bits

   =====  ============  =============================================================
   bit    name          meaning
   =====  ============  =============================================================
   0      reply         1 for a configuration reply, 0 for a correction word
   1      lock          the dwell was detected (zero in a reply)
   2      overrun       this correction word replaced one that was never presented
   3      hop_error     a hop was dropped in this dwell's window
   4      config_error  a configuration write was ignored in this dwell's window
   5      saturated     the peak accumulator is 2^32 - 1
   6      edge          the dwell was detected and its peak lacks a neighbour
   7      clipped       from release 1.2: a sample word accepted in this dwell's
                        window had its I or Q byte at -128 or +127 (zero before
                        release 1.2)
   =====  ============  =============================================================

Bits 1 to 7 are zero in a reply. The window of a dwell runs from the completion
of the previous dwell's last hop (or reset) to the completion of its own last
hop, in input word order. The word that completes the last hop lies in the
window.

clipped counts every accepted sample word, whether its hop was kept or dropped,
and whether or not a hop start had opened a hop. A reset clears it, so a clip
before the reset is reported in no word. When a correction word replaces one
that was never presented (overrun), its clipped bit is the OR of both words'
bits, so after an overrun clipped covers both windows. The other flags are
those of the newer dwell alone.

6. Partition ports
==================

The ports of ``correlator`` are listed below. All lie on its south edge. Every
input is captured in a register at its pin, and every output leaves a register.

.. table:: correlator ports

   ==================  ===  =====  ===================================================
   port                dir  width  use
   ==================  ===  =====  ===================================================
   clk                 in   1      clock
   rst_n               in   1      asynchronous reset, the top's raw rst_n buffered
   partition_index     in   2      tied at the top, 0 to 3 west to east
   broadcast_valid     in   1      window sample valid
   broadcast_sample    in   16     [15:8] Q, [7:0] I, or a write value
   broadcast_chip      in   1      reference chip of the window position
   broadcast_control   in   12     pass and write control (section 6.1)
   readout_enable      in   1      accumulator read request
   readout_bank        in   1      accumulator bank to read
   readout_address     in   9      accumulator address
   readout_valid       out  1      readout_data holds a requested value
   readout_data        out  32     accumulator value
   scan_en             in   1      scan shift enable
   test_mode           in   1      reset synchronizer bypass
   scan_in             in   3      scan chain inputs
   scan_out            out  3      scan chain outputs
   ==================  ===  =====  ===================================================

6.1 Broadcast control
---------------------

broadcast_control is zero except in a pass-start cycle or a write cycle.

.. table:: broadcast_control fields

   =====  ==========  ========================================================
   bits   name        use
   =====  ==========  ========================================================
   0      pass_start  this cycle carries window position 0 of a pass
   1      write       this cycle carries a partition register write
   8:2    index       pass start: delay base d0 + 64; write: register number
   9      first_hop   pass start: the pass belongs to the first hop of a dwell
   10     bank        pass start: accumulator bank of the dwell
   11     apply       pass start: copy the shadow registers to the active ones
   =====  ==========  ========================================================

A pass is W consecutive cycles with broadcast_valid high, the first with
pass_start, followed by at least two cycles with broadcast_valid low. A write
cycle has broadcast_valid low and carries its value on broadcast_sample.
Register numbers 0 to 15 are the global bin centres, of which a partition keeps
those with bin / 4 equal to its partition_index, and register 16 is the power
shift. A partition's reset values equal the top's.

6.2 Readout
-----------

A request on the pins in cycle c (readout_enable high, with readout_bank and
readout_address) is answered on the pins in cycle c + 4, with readout_valid high
and readout_data holding the accumulator. The read is captured beside the SRAMs
and then sent from the output register at the pins. readout_valid is low in every other
cycle, and readout_data is then not specified.
