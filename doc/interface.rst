LAPIDARY-FXAP interface
=======================

This page lists what you see at the ports of the block: the stream words,
the AXI registers, the TAP instructions, and the outcome wherever two
requests meet on one address or resource. The numbers and formats behind
the samples are in the design plan.

Ports
-----

=====================  ===  ======  ===========  =========================================================
Port                   Dir  Width   Clock        Function
=====================  ===  ======  ===========  =========================================================
clk                    in   1       \-           129.024 MHz; the scan test clock in shift and capture
rst_n                  in   1       async        Reset of all but the TAP, active low
clock_phase            in   1       clk          High in the clk cycle before each SoC AXI clock edge
sample_data            in   32      clk          Stream word in
sample_valid           in   1       clk          Word offered
sample_ready           out  1       clk          Word accepted when high with sample_valid
antinoise_data         out  32      clk          Anti-noise word
antinoise_valid        out  1       clk          Word offered
antinoise_ready        in   1       clk          Word taken when high with antinoise_valid
axi_awaddr             in   16      axi_clk      Write address (byte address)
axi_awvalid            in   1       axi_clk
axi_awready            out  1       axi_clk
axi_wdata              in   32      axi_clk
axi_wstrb              in   4       axi_clk      Ignored; every write writes the whole register
axi_wvalid             in   1       axi_clk
axi_wready             out  1       axi_clk
axi_bresp              out  2       axi_clk      OKAY (0) or SLVERR (2) for an unmapped address
axi_bvalid             out  1       axi_clk
axi_bready             in   1       axi_clk
axi_araddr             in   16      axi_clk      Read address (byte address)
axi_arvalid            in   1       axi_clk
axi_arready            out  1       axi_clk
axi_rdata              out  32      axi_clk
axi_rresp              out  2       axi_clk      OKAY (0) or SLVERR (2) for an unmapped address
axi_rvalid             out  1       axi_clk
axi_rready             in   1       axi_clk
tap_tck                in   1       \-           TAP clock, up to 20 MHz
tap_tms                in   1       tck
tap_tdi                in   1       tck
tap_tdo                out  1       tck          Changes on the falling edge of tck
tap_trst_n             in   1       async        TAP reset, active low
scan_mode              in   1       static       Test mode
scan_enable            in   1       clk          Shift when high
scan_in                in   16      clk          Chain inputs
scan_out               out  16      clk          Chain outputs, low while scan_mode is low
=====================  ===  ======  ===========  =========================================================

Both streams use a valid and ready handshake. A word moves on a rising edge
of clk where valid and ready are both high. Once offered, antinoise_valid
and antinoise_data stay unchanged until the word is taken.

Stream words
------------

=====================  ========  ===============================================
Word                   Bits      Field
=====================  ========  ===============================================
Sample in              15:0      Sample, two's complement
                       23:16     Channel: 0 to 5 references, 6 to 13 microphones
                       31:24     Ignored
Anti-noise out         15:0      Sample, two's complement
                       17:16     Speaker 0 to 3
                       31:18     Zero
=====================  ========  ===============================================

Each control sample takes channels 0 to 13 in order and sends four words,
speakers 0 to 3 in order. The first anti-noise word is offered within 100
clk cycles of the acceptance of channel 5, or of the taking of the previous
sample's last word if that comes later. sample_ready is low:

* while rst_n is asserted or synchronized, and during the memory clear,
* from the acceptance of channel 13 until the control sample's update has
  ended,
* from an MBIST request, or from channel 13 of a control sample whose
  channel 0 was accepted before the request, until the memory clear after
  the test has ended,
* while a MEM_DATA_LO read is served between control samples or at the end
  of an update (see the same-resource rules below).

Words offered at those times wait. A word is never lost. A word with a bad
channel (14 or more) or out of order is accepted and dropped, and counted.

AXI registers
-------------

The AXI clock is the SoC's own, 64.512 MHz. Registers are 32 bits at byte
addresses, and address bits 1 and 0 are ignored. Unlisted bits read 0 and
ignore writes. An unmapped address answers SLVERR, with read data 0.

The slave holds one read and one write at a time. axi_arready stays low from
the read address handshake until the read data has been taken. axi_awready
and axi_wready rise together for one cycle once both valids are high.

========  ==================  ======  ==========  ===========================================================
Address   Name                Access  Reset       Function
========  ==================  ======  ==========  ===========================================================
0x0000    ID                  RO      0x46584150  Block identifier
0x0004    CONFIG              RO      \-          Bits 7:0 LANES, bits 15:8 the number of macros (19)
0x0008    CONTROL             RW      0           Bit 0 MODELS_VALID. Write 1 after loading the models.
                                                  Cleared by the memory clear after rst_n and after MBIST.
0x000C    STATUS              RO      \-          Bit 0 busy with a control sample, from the acceptance
                                                  of channel 0 until the update has ended, bit 1 memory
                                                  clear running, bit 2 MBIST requested or running, bit 3
                                                  MODELS_VALID, bit 4 a model write is waiting, bits 31:16
                                                  control samples completed since the last clear (wraps)
0x0010    STEP_SIZE           RW      0           Bits 15:0, ``mu``; the step size is ``mu / 2^16``.
                                                  Read once, at the start of each solve phase. In the
                                                  reference model the update converges for ``mu`` up
                                                  to about 2,048 and diverges from 4,096.
0x0014    REGULARIZATION      RW      4096        Bits 23:0, ``delta``. A value below 64 is stored as 64.
                                                  Read once, at the start of each solve phase.
0x0018    MODEL_ADDR          RW      0           Bits 8:0, model bank word for the next model write
0x001C    MODEL_DATA_LO       RW      0           Bits 31:0 of the next model word
0x0020    MODEL_DATA_HI       RW      0           Bits 63:32. A write stores the word at MODEL_ADDR and
                                                  then increments MODEL_ADDR.
0x0024    MEM_SELECT          RW      0           Bits 4:0 bank (numbered as in the plan), bits 16:8 word.
                                                  Banks above 18 read 0. Banks 17 and 18 ignore word bit 8.
0x0028    MEM_DATA_LO         RO      \-          A read fetches the selected word and returns bits 31:0
0x002C    MEM_DATA_HI         RO      \-          Bits 63:32 of the word that the last MEM_DATA_LO read
                                                  fetched
0x0030    ERR_CHANNEL         RW      0           Words with a bad channel, 16 bits, saturating; a write
                                                  clears it
0x0034    ERR_ORDER           RW      0           Words out of order, as ERR_CHANNEL
0x0038    ERR_OVERRUN         RW      0           Control samples that had to wait, as ERR_CHANNEL
0x0040    CYCLES_SAMPLE       RO      0           Last control sample, channel 0 to sample_ready high
0x0044    CYCLES_FILTERX      RO      0           Last filtered-x phase
0x0048    CYCLES_GRAM         RO      0           Last Gram phase
0x004C    CYCLES_SOLVE        RO      0           Last solve phase
0x0050    CYCLES_UPDATE       RO      0           Last update phase
0x0054    CYCLES_OUTPUT       RO      0           Last output phase, channel 5 to the sample's own first
                                                  word offered
========  ==================  ======  ==========  ===========================================================

The cycle counters are 16 bits and hold the clk cycles of the last completed
phase. A phase longer than 65,535 cycles reads 65,535. They let you check
the schedule in the design plan on a running block.

Loading the models
~~~~~~~~~~~~~~~~~~

Write 0 to CONTROL, write MODEL_ADDR once, then write MODEL_DATA_LO and
MODEL_DATA_HI for each of the 512 words in order, and write 1 to CONTROL.
While MODELS_VALID is 0 the weights are held at zero and the output is
silent from the next control sample on. A model write is held, with
axi_bvalid low, while the filtered-x phase reads the model bank, during the
memory clear and during MBIST, from its request, and is then completed. So
a filtered-x phase never sees a half-written word, though it can see a mix
of old and new words if you leave MODELS_VALID set while loading.

Reading the memories
~~~~~~~~~~~~~~~~~~~~

A MEM_DATA_LO read is answered when no control sample is being processed
and neither the clear nor MBIST is running. A read taken after channel 0 of
a control sample has been accepted waits until that sample's update has
ended, however long the DSP takes over channels 1 to 13, and writes offered
after the read address wait for the read data too. The Gram bank (18) is an
exception: it holds its final values for the control sample once the solve
has ended, so a read of it is also answered during the update phase.
Between control samples and during the update, words 64 to 175 hold the
``H`` rows that the last solve used, ``g32(G(n - i))`` for ``i`` = 1 to 7,
where ``n`` is the sample of that solve. Issue the Gram reads right after
channel 13 to compare every entry with a model while the update runs, which
leaves the short gap between control samples at 8 lanes free.

Same-resource rules
~~~~~~~~~~~~~~~~~~~

===================================================  ====================================================
Requests that meet                                   Outcome
===================================================  ====================================================
AXI read and write of one register in one cycle      The write is taken first and the read returns the
                                                     new value. If axi_bvalid is high in that cycle,
                                                     the read goes first and returns the old value.
Write address and write data                         Taken together, once both are valid.
AXI read while writes keep being offered             At most one write response, for any register, is
                                                     given between the read address and read data
                                                     handshakes. It answers the write already taken,
                                                     or else one offered with the read address. Writes
                                                     offered later wait for the read data.
AXI model write during the filtered-x phase          The write waits until the phase ends, since the
                                                     phase reads the model bank.
AXI read while a model write is held                 The read is answered at once, and STATUS bit 4
                                                     reads 1. A read of MODEL_ADDR or MEM_DATA_LO waits
                                                     for the write's response.
MEM_DATA_LO read during a control sample             The read waits until the sample has been processed,
                                                     or for the Gram bank until the update phase. Once
                                                     the memory is free, at most one write response
                                                     comes before the read data.
MEM_DATA_LO read and channel 0 of the next sample    The read is served first. sample_ready stays low
                                                     for the 6 clk cycles in which the bank is read and
                                                     rises before axi_rvalid, however long you hold
                                                     axi_rready low. A read that waited for a control
                                                     sample is served as soon as the update has ended,
                                                     and channel 0 is then accepted exactly 6 clk
                                                     cycles later than without the read. A Gram read
                                                     served at the end of the update phase adds up to
                                                     5 clk cycles. A word waits for one read at most.
Stream words during rst_n, the clear or MBIST        Not accepted; they wait.
MBIST request during a control sample                Granted after that sample's update. No new sample is
                                                     started in between. A sample whose channel 0 was
                                                     accepted before the request still takes its channels
                                                     1 to 13, and sample_ready is low from its channel 13
                                                     until the clear after the test.
START cleared or Test-Logic-Reset before the grant   The test does not run. The request is still granted
                                                     after the sample in progress, and the memory clear
                                                     then runs and marks the models invalid.
rst_n during MBIST                                   The test is aborted; the start bit does not restart
                                                     it. The status copy in the TAP is kept.
rst_n during a TAP status read                       The TAP's copy is unchanged, or reads as not passed
                                                     if the copy was being taken. A failure never reads as
                                                     a pass.
Test-Logic-Reset during MBIST                        The test is aborted as when START falls, and the
                                                     memories are cleared, whether tap_trst_n or tap_tms
                                                     took the TAP there.
===================================================  ====================================================

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures ``0101``. The block has no boundary register: the TAP serves the
memory test and identification.

==========  ==============  ====  ============================================================
Code        Instruction     Bits  Data register
==========  ==============  ====  ============================================================
0001        IDCODE          32    0x1FA91001: version 1, part 0xFA91, manufacturer field 0.
                                  Selected after reset.
0100        MBIST_CTRL      2     Bit 0 START, bit 1 FAIL_INJECT. Capture loads the register,
                                  Update-DR writes it.
0101        MBIST_STATUS    21    Bit 0 DONE, bit 1 RUNNING, bits 20:2 PASS for banks 0 to 18.
                                  Read only.
1111        BYPASS          1     Captures 0. Every other code selects BYPASS too.
==========  ==============  ====  ============================================================

To test the memories, load MBIST_CTRL with START set, then poll MBIST_STATUS
until DONE is 1. Clear START before the next test. The status copy is taken
when the test ends and kept until tap_trst_n or the next rise of START.
Test-Logic-Reset, reached with tap_trst_n or with five tck cycles of tap_tms
high, clears MBIST_CTRL, so a running test is aborted as when START falls.
With FAIL_INJECT set, every PASS bit must stay 0.

If rst_n is asserted during a test, A_BIST_EN and the other inputs of every
macro go to their reset values at once, without the park cycles that
surround a normal change of port. The clock gate in front of each macro
holds its enable while clk is high, so a macro clock pulse is not cut short,
but its inputs can change within it. The access under way in that cycle can
therefore be corrupted, and the word it addressed, or word 0, where both
address buses go, can be left with any value. This is harmless because the
memory clear after the release writes zero to every word of all 19 banks,
the model bank included, and MODELS_VALID reads 0 from rst_n until you set
it after the clear. Every weight reads as 0 and the output stays silent
until you load the models again.

Data registers shift least significant bit first, from tap_tdi to tap_tdo.
