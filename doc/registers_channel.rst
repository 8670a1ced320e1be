The channel registers are listed below. Fields marked "applied" reach the
core side only at an apply. Unlisted bits read as 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x43480001
     - Channel identifier
   * - 0x01
     - CONTROL
     - RW
     - 0x0
     - [0] ENABLE: 1 runs the channel's clk_core logic. 0 stops its clock
       and holds that logic in reset, which discards the frame being
       written and returns the core side's configuration and counters to
       their reset values. After a write of 0, the next write to CONTROL
       is held until the channel has stopped
   * - 0x02
     - APPLY
     - W, R
     - 0x0
     - A write of any value starts an apply, and is held while an apply
       is pending. Read: [0] APPLY_PENDING, 1 from the start of an apply
       (the channel's own included) until the core side has taken it. It
       reads 0 while the channel is stopped or in reset
   * - 0x03
     - SC_FREQ
     - RW, applied
     - 0x0
     - [31:0] subcarrier NCO frequency word, a full circle being 2^32 per
       sample. The Costas integrator starts here at every apply
   * - 0x04
     - CIC
     - RW, applied
     - 0x3
     - [7:0] DECIMATION_M1: decimation R minus 1 (R from 4 to 256); values
       below 3 act as 3.
       [13:8] OUTPUT_SHIFT: right shift of the comb output, rounded half up
       and saturated to 16 bits
   * - 0x05
     - COSTAS
     - RW, applied
     - 0x0
     - [4:0] KP_SHIFT, [12:8] KI_SHIFT: proportional and integral gains of
       2^(shift - 16) NCO word LSB per error LSB
   * - 0x06
     - SYMBOL_FREQ
     - RW, applied
     - 0x0
     - [31:0] symbol NCO frequency word, a full symbol being 2^32 per
       decimated sample, from 2^24 to 2^31 - 1. The bit synchronizer's
       integrator starts here at every apply
   * - 0x07
     - BITSYNC
     - RW, applied
     - 0x0
     - [4:0] KP_SHIFT, [12:8] KI_SHIFT: proportional and integral gains of
       2^(shift - 16) NCO word LSB per error LSB
   * - 0x08
     - SYNC_WORD
     - RW, applied
     - 0x0
     - [31:0] sync word, first bit received in bit 31
   * - 0x09
     - SYNC_MASK
     - RW, applied
     - 0x0
     - [31:0] 1 compares the bit
   * - 0x0A
     - FRAME
     - RW, applied
     - 0x0
     - [9:0] FRAME_WORDS: words after the sync word, taken modulo 512, with
       0 meaning 512.
       [20:16] SYNC_THRESHOLD: most mismatched bits accepted, for the true
       and for the inverted sync word
   * - 0x10
     - STATUS
     - RO
     - 0x0
     - [0] FRAME_LOCK (snapshot). [1] POLARITY of the last sync word, 1 for
       inverted (snapshot). [5:4] FULL: the writer's full level of buffers
       1 and 0 as seen on clk_host. [9:8] BUSY: the reader holds buffer 1,
       buffer 0
   * - 0x11
     - FRAMES_WRITTEN
     - RO, snapshot
     - 0x0
     - [31:0] frames completed in a buffer since the channel last started
   * - 0x12
     - FRAMES_DROPPED
     - RO, snapshot
     - 0x0
     - [31:0] frames dropped since the channel last started, because both
       buffers were held when the frame began
   * - 0x13
     - SYNC_COUNT
     - RO, snapshot
     - 0x0
     - [31:0] sync words found, true and inverted. Cleared by the core
       reset and whenever the channel stops
   * - 0x14
     - COSTAS_FREQ
     - RO, snapshot
     - 0x0
     - [31:0] Costas loop integrator in NCO word units, SC_FREQ plus the
       tracked offset
   * - 0x15
     - BITSYNC_FREQ
     - RO, snapshot
     - 0x0
     - [31:0] bit synchronizer integrator in symbol NCO word units,
       SYMBOL_FREQ plus the tracked offset
   * - 0x16
     - FRAMES_READ
     - RO
     - 0x0
     - [31:0] frames whose last word was transferred on ``fo_``, cleared
       by the host reset only
