The top registers are listed below. Fields marked "applied" reach the core
side only at an apply (APPLY register). Unlisted bits read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x544D5258
     - Block identifier
   * - 0x001
     - CONTROL
     - RW, applied
     - 0x0
     - [0] BB_SELECT: 0 PM (phase error), 1 FM (discriminator).
       [1] LOOP_CLOSE: 1 closes the carrier loop. With 0 both integrators
       are held at 0 and every valid sample gives ``dc_freq`` = FREQ_BASE
   * - 0x002
     - APPLY
     - W, R
     - 0x0
     - A write of any value starts an apply. Read: [0] APPLY_PENDING
   * - 0x003
     - CLOCK
     - RW, RO
     - 0x0
     - [0] SELECT: 0 clk_wb (wideband), 1 clk_nb (narrowband).
       [8] SWITCHING (RO): a switch is in progress.
       [9] ACTIVE (RO): the source that clk_core carries
   * - 0x004
     - FREQ_BASE
     - RW, applied
     - 0x0
     - [31:0] frequency word with the loop open
   * - 0x005
     - LOOP_KP
     - RW, applied
     - 0x0
     - [10:0] MANTISSA, [15:11] SHIFT: proportional gain
       MANTISSA · 2^(-16 - SHIFT) (Carrier Loop, section 7.1)
   * - 0x006
     - LOOP_KI
     - RW, applied
     - 0x0
     - [10:0] MANTISSA, [15:11] SHIFT: first integrator gain
       MANTISSA · 2^(-24 - SHIFT)
   * - 0x007
     - LOOP_KII
     - RW, applied
     - 0x0
     - [10:0] MANTISSA, [15:11] SHIFT: second integrator gain
       MANTISSA · 2^(-40 - SHIFT)
   * - 0x009
     - LOCK_CONFIG
     - RW, applied
     - 0x0
     - [3:0] WINDOW: averages over 2^WINDOW valid samples, results
       updated once per window.
       [31:16] LOCK_THRESHOLD: lock while the mean absolute phase error
       (2^16 LSB per turn) is below it
   * - 0x010
     - STATUS
     - RO, snapshot
     - 0x0
     - [0] LOCK
   * - 0x011
     - LEVEL
     - RO, snapshot
     - 0x0
     - [15:0] mean CORDIC magnitude over the window
   * - 0x012
     - PHASE_ERROR
     - RO, snapshot
     - 0x0
     - [15:0] mean absolute phase error over the window
   * - 0x013
     - FREQ_WORD
     - RO, snapshot
     - 0x0
     - [31:0] last frequency word on ``dc_freq``
   * - 0x018
     - FRAME_COUNT
     - RO
     - 0x0
     - [31:0] frames whose last word was transferred on ``frm_``
