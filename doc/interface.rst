========================
Appenzell-DQRX interface
========================

You see Appenzell-DQRX through four groups of ports: the PHY ports of each
channel on the word clock of that channel, the read-return ports of each
channel, the register port on the core clock, and the test ports. Inside,
each channel partition (``dqrx_channel``) has the same PHY ports plus an atom
port and a control port toward the top. Every output is registered, and no
port accepts a transfer while the logic behind it is in reset.

Bit fields are written [msb:lsb]. Channels are n = 0 to 3 and pins p = 0 to
7. The symbol, code and atom encodings, the timing budgets and the minimum
reset length are given in the specification.


Top ports
=========

.. list-table:: ``dqrx_top``
   :header-rows: 1
   :widths: 24 6 8 16 46

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``wclk_f0`` .. ``wclk_f3``
     - in
     - 1
     - 
     - WCLK_F of channel n, 1.0909 GHz
   * - ``wclk_h0`` .. ``wclk_h3``
     - in
     - 1
     - 
     - WCLK_H of channel n, 2:1 synchronous with WCLK_F
   * - ``core_clk``
     - in
     - 1
     - 
     - CORE_CLK, 1.2 GHz
   * - ``scan_clk``
     - in
     - 1
     - 
     - SCAN_CLK, 100 MHz, used in test mode only
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - core reset, active low (west edge)
   * - ``rst_wclk_n0`` .. ``rst_wclk_n3``
     - in
     - 1
     - asynchronous
     - word-clock reset of channel n, active low (south edge)
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static
     - test controls
   * - ``scan_in``
     - in
     - 36
     - SCAN_CLK
     - [8n+7:8n] chains of ``u_ch<n>``, [35:32] the top's own chains
   * - ``scan_out``
     - out
     - 36
     - SCAN_CLK
     - same order as ``scan_in``, tied to 0 in RTL
   * - ``phy_sample0`` .. ``phy_sample3``
     - in
     - 504
     - word clock n
     - samples of channel n (south edge)
   * - ``phy_valid0`` .. ``phy_valid3``
     - in
     - 1
     - word clock n
     - the word on ``phy_sample<n>`` is read data
   * - ``phy_code0`` .. ``phy_code3``
     - out
     - 280
     - word clock n
     - receiver codes of channel n (south edge)
   * - ``rr_data0`` .. ``rr_data3``
     - out
     - 256
     - CORE_CLK
     - read atom of channel n (north edge)
   * - ``rr_valid0`` .. ``rr_valid3``
     - out
     - 1
     - CORE_CLK
     - ``rr_data<n>`` holds an atom
   * - ``rr_ready0`` .. ``rr_ready3``
     - in
     - 1
     - CORE_CLK
     - the fabric takes the atom
   * - ``reg_req``, ``reg_we``
     - in
     - 1
     - CORE_CLK
     - register request and write (west edge)
   * - ``reg_addr``
     - in
     - 16
     - CORE_CLK
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - CORE_CLK
     - write data
   * - ``reg_ack``
     - out
     - 1
     - CORE_CLK
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - CORE_CLK
     - read data, valid in the ``reg_ack`` cycle

The word clock of channel n is WCLK_F<n> at the high rate and WCLK_H<n> at the
low rate. The width 280 is CODE_W = 8 x NCODES x 7 at TAPS = 2.


Partition ports
===============

.. list-table:: ``dqrx_channel``
   :header-rows: 1
   :widths: 24 6 8 16 46

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``wclk_f``, ``wclk_h``
     - in
     - 1
     - 
     - raw word clocks WCLK_F and WCLK_H
   * - ``core_clk``, ``scan_clk``
     - in
     - 1
     - 
     - CORE_CLK and SCAN_CLK
   * - ``rst_wclk_n``
     - in
     - 1
     - asynchronous
     - word-clock domain reset
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - core domain reset
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static
     - test controls
   * - ``scan_in``
     - in
     - 8
     - SCAN_CLK
     - chains 0 to 6 on the word clock, 7 on the core clock (unused in RTL)
   * - ``scan_out``
     - out
     - 8
     - SCAN_CLK
     - tied to 0 in RTL
   * - ``phy_sample``
     - in
     - 504
     - word clock
     - samples
   * - ``phy_valid``
     - in
     - 1
     - word clock
     - the word is read data
   * - ``phy_code``
     - out
     - 280
     - word clock
     - receiver codes
   * - ``atom_data``
     - out
     - 256
     - CORE_CLK
     - atom, holds its value until the next atom or a word-clock or core
       reset, which clears it
   * - ``atom_valid``
     - out
     - 1
     - CORE_CLK
     - one-cycle pulse for each atom
   * - ``ctl_rate``
     - in
     - 1
     - CORE_CLK
     - requested rate, 0 high (WCLK_F), 1 low (WCLK_H)
   * - ``sts_rate``
     - out
     - 1
     - CORE_CLK
     - rate that the mux delivers, synchronized
   * - ``ctl_req``, ``ctl_we``
     - in
     - 1
     - CORE_CLK
     - control request level and write
   * - ``ctl_addr``
     - in
     - 6
     - CORE_CLK
     - partition register address
   * - ``ctl_wdata``
     - in
     - 64
     - CORE_CLK
     - write data
   * - ``sts_ack``
     - out
     - 1
     - CORE_CLK
     - one-cycle acknowledge
   * - ``sts_rdata``
     - out
     - 64
     - CORE_CLK
     - read data, valid in the ``sts_ack`` cycle and held after it until the
       next acknowledge or a core reset, which clears it. A word-clock reset
       that drops an access whose acknowledge is already on its way can load
       ``sts_rdata`` with the read data of that access, without an
       ``sts_ack``.
   * - ``sts_wclk_reset``
     - out
     - 1
     - CORE_CLK
     - set while the word-clock reset is active and after a core reset
   * - ``ctl_wclk_reset_clear``
     - in
     - 1
     - CORE_CLK
     - one-cycle pulse, clears ``sts_wclk_reset``

The top connects ``u_ch<n>`` to the channel-n ports and to ``core_clk``,
``scan_clk``, ``rst_core_n``, ``test_mode`` and ``scan_en``. The atom, control
and status ports go to ``u_rr<n>``, ``u_regs`` and ``u_seq``.


Port rules
==========

PHY ports
---------

The partition samples ``phy_sample`` and ``phy_valid`` on every edge of its
word clock. A word is a read start when ``phy_valid`` is high and was low on
the previous edge. A stream that is already running when a word-clock reset
ends is not a read start, and its words are discarded until the next one.
``phy_code`` changes at most once a cycle and holds between changes. While
``rst_wclk_n`` is low the samples are ignored and every code reads 64 after the
first reset edges.

The PHY sees only the edges that the rate mux delivers. During a rate switch
the word clock stops for a few cycles, and a word presented on a suppressed
edge is not received.

Read return
-----------

An atom moves on every ``core_clk`` edge at which ``rr_valid<n>`` and
``rr_ready<n>`` are both high. Once ``rr_valid<n>`` is high it stays high, with
``rr_data<n>`` unchanged, until that transfer. ``rr_ready<n>`` may change in
any cycle and need not wait for ``rr_valid<n>``. Neither output depends on
``rr_ready<n>`` in the same cycle. With ``rr_ready<n>`` held high the channel
returns one atom a cycle, and no atom is lost or repeated with any pattern of
``rr_ready<n>`` as long as no overflow is counted. Atoms of a channel leave in
the order of arrival. ``rr_valid<n>`` is low from the first ``core_clk`` edge
after ``rst_core_n`` asserts until the reset ends.

Atom port
---------

``atom_valid`` is a one-cycle pulse for each atom, with the atom on
``atom_data`` in the same cycle. There is no backpressure. The top must take
an atom in every cycle in which ``atom_valid`` is high.

Register port
-------------

1. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` and holds all four stable until it samples ``reg_ack`` high.
2. ``reg_ack`` is a registered one-cycle pulse. For a read, ``reg_rdata`` is
   valid in that cycle.
3. The slave ignores ``reg_req`` in the cycle in which ``reg_ack`` is high. In
   the next cycle the master may drop ``reg_req`` or present the next request.

Nothing is acknowledged while the synchronized ``rst_core_n`` is active.
Every access is acknowledged, including one to an unlisted address and a
rejected write. An access can wait many cycles (see the collision table
below), and the port has no timeout.

Control port
------------

The control port between the top and a partition follows the same rule with
``ctl_req``, ``ctl_we``, ``ctl_addr``, ``ctl_wdata``, ``sts_ack`` and
``sts_rdata``, except that the partition also ignores ``ctl_req`` in the cycle
after ``sts_ack``. Its next request is taken no earlier than two cycles after
``sts_ack``. The top, which registers the request twice on its way to the
partition, drops ``ctl_req`` in the cycle after ``sts_ack``, and its next
request reaches the partition no earlier than seven cycles after ``sts_ack``.
Inside, the request crosses to the word clock by a four-phase handshake. No
access is performed or acknowledged while either side is in reset, and a
pending request completes after the reset ends.

``sts_wclk_reset`` is set while the synchronized word-clock reset is active and
after a core reset. ``ctl_wclk_reset_clear`` clears it only when the
word-clock reset is no longer active.


Top registers
=============

``reg_addr`` is a word address and data are 32 bits. Unlisted addresses read 0
and ignore writes. Fields not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 12 46

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - RO
     - 0x44515258
     - identifier
   * - 0x0001
     - CONFIG
     - RO
     - 0x00000052
     - [3:0] TAPS, [7:4] NCODES
   * - 0x0002
     - RATE
     - RW
     - 0
     - [0] requested rate of all channels (0 high, 1 low), [7:4] read only,
       ``sts_rate`` of ch0 to ch3
   * - 0x0003
     - SEQ_STATUS
     - RO
     - 0x000000F1
     - see below
   * - 0x0004
     - TRAIN_CFG0
     - RW
     - 0
     - [6:0] start code, [10:8] step (0 acts as 1), [23:16] number of steps
       (0 acts as 1, at most 128 effective)
   * - 0x0005
     - TRAIN_CFG1
     - RW
     - 0
     - [15:0] window length in core cycles (0 acts as 1), [19:16] log scale
       shift
   * - 0x0006
     - TRAIN_START
     - WO
     - 
     - [1:0] channel, [3:2] kind, [4] write the result to the baseline of the
       current rate, reads 0
   * - 0x0007
     - LOG_COUNT
     - RO
     - 0
     - log entries written by the last training
   * - 0x0008
     - AUTO_RELOAD
     - RW
     - 1
     - [0] reload a channel's codes after its word-clock reset
   * - 0x0009
     - RESULT_LO
     - RO
     - 0
     - result code of pin p = 0 to 3 at [8p+6:8p]
   * - 0x000A
     - RESULT_HI
     - RO
     - 0
     - result code of pin p = 4 to 7 at [8(p-4)+6:8(p-4)]
   * - 0x0010 + n
     - OVERFLOW[n]
     - RW1C
     - 0
     - [15:0] atoms dropped by channel n (saturating), [31] sticky drop bit.
       Writing 1 to bit 31 clears both.
   * - 0x1000 + (n<<8) + (a<<1) + h
     - PART[n][a]
     - RW
     - 
     - half h of partition register a of channel n
   * - 0x2000 + (e<<1) + h
     - STORE[e]
     - RW
     - 
     - half h of state store entry e (0 to 127)
   * - 0x3000 + (e<<1) + h
     - LOG[e]
     - RO
     - 
     - half h of log entry e (0 to 255)

.. list-table:: SEQ_STATUS
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - [0]
     - busy, a procedure runs (store init, training, rate switch or reload)
   * - [1]
     - store init done
   * - [2]
     - reject, sticky, cleared by a read of SEQ_STATUS
   * - [7:4]
     - ``sts_wclk_reset`` of ch0 to ch3
   * - [11:8]
     - 0
   * - [15:12]
     - found bits of pins 0 to 3 of the last training (same as [19:16])
   * - [23:16]
     - found bits of pins 0 to 7 of the last training

Read a pin's field of RESULT_LO or RESULT_HI only when its found bit is set.
RATE bits [7:4] and SEQ_STATUS bits [7:4] are registered once at the top,
so they follow the partitions' ``sts_rate`` and ``sts_wclk_reset`` one core
cycle late. After ``rst_core_n`` the sequencer runs the store init and,
with AUTO_RELOAD set, then reloads every channel in turn. Bit 0 can read 0
for one cycle between two procedures, so wait until bits [7:4] read 0 as
well.

RATE
   A write that changes bit 0 starts a rate switch. While the sequencer is
   busy or a reload is pending, such a write is rejected, so bit 0 keeps its
   value and SEQ_STATUS bit 2 is set. A write of the current value does
   nothing and is never rejected.

TRAIN_START
   Kind 0 trains ``thr_hi`` with the upper comparator, kind 1 ``thr_lo`` with
   the lower comparator and kind 2 ``lvl`` with the error sign. Kind 3 is
   rejected. A write while the sequencer is busy or a reload is pending is
   rejected. The training procedure and the log format are in the
   specification.

Windows
   The windows PART, STORE and LOG carry 64-bit registers in two halves, h = 0
   for bits [31:0] and h = 1 for bits [63:32]. A write of the low half is
   staged and acknowledged at once. A write of the high half performs the
   64-bit write with the staged low half, so write the low half first. One
   staging register serves PART and STORE. It resets to 0 and keeps its value
   after the high-half write. A read of either half performs a
   64-bit read and returns that half, so the two halves of a changing register
   (LIVE, ERRCNT, TRAIN) can come from different moments. Window reads and
   high-half writes wait for the sequencer, and those to STORE and LOG also
   wait for the store init. LOG is read-only. A write to either half of LOG
   is acknowledged at once and ignored, and leaves the staging register as it
   was.

Store and log entries
   The entry formats are in the specification, section State store and
   training. After the store init every STORE entry reads 0. LOG entries at
   and above LOG_COUNT are not written by the last training.


Partition registers
===================

The partition registers are 64-bit and live in the word-clock domain, so
``rst_wclk_n`` resets them. Through the register port, register a of channel n
is PART[n][a]. Codes are 7-bit at [7c+6:7c] for code c = 0 to NCODES-1 and
other bits read 0. Unlisted addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 14 48

   * - ctl_addr
     - Name
     - Access
     - Reset
     - Content
   * - 0x00 + p
     - SHADOW[p]
     - RW
     - 64 each
     - state that LOAD_RELEASE loads
   * - 0x08 + p
     - LIVE[p]
     - RO
     - 64 each
     - ``acc[16:10]`` of each code
   * - 0x10 + p
     - SAVE[p]
     - RO
     - [63] 0
     - codes saved by FREEZE_SAVE, [63] save valid
   * - 0x18 + p
     - OVERRIDE[p]
     - RW
     - 64 each
     - override values
   * - 0x20
     - OVERRIDE_EN
     - RW
     - 0
     - [39:0], bit 8c+p enables the override of code c of pin p
   * - 0x21
     - GAIN
     - RW
     - 0x666
     - [3:0] tap shift, [7:4] threshold shift, [11:8] level shift
   * - 0x22
     - CMD
     - WO
     - 
     - one bit for each command, below, reads 0
   * - 0x23
     - STATUS
     - RO
     - 0x1 or 0x9
     - [0] frozen, [1] window open, [2] save valid, [3] mux rate (1 low),
       [4] FIFO overflow
   * - 0x28 + p
     - ERRCNT[p]
     - RO
     - 0
     - [31:0] code errors of pin p, saturating
   * - 0x30 + p
     - TRAIN[p]
     - RO
     - 0
     - [15:0] lower-comparator ones, [31:16] upper-comparator ones, [47:32]
       error-sign ones, [63:48] valid words in the window, each 16-bit
       saturating

.. list-table:: CMD bits
   :header-rows: 1
   :widths: 10 24 66

   * - Bit
     - Command
     - Effect
   * - 0
     - FREEZE_SAVE
     - freeze and copy the live codes of every pin to SAVE, save valid set
   * - 1
     - LOAD_RELEASE
     - load every accumulator from SHADOW and release the freeze
   * - 2
     - WINDOW_OPEN
     - clear the TRAIN counters and count valid words
   * - 3
     - WINDOW_CLOSE
     - stop counting
   * - 4
     - CLEAR_ERRCNT
     - clear every ERRCNT
   * - 5
     - FREEZE
     - freeze adaptation
   * - 6
     - RELEASE
     - release the freeze
   * - 7
     - INVALIDATE_SAVE
     - clear save valid

Several bits in one write act in bit order within one cycle, so FREEZE_SAVE
with LOAD_RELEASE saves the old codes and then loads SHADOW.

STATUS bit 3 is the rate that the mux delivers, synchronized into the word
clock. Bit 4 is set when a decoded word finds the partition's FIFO full and
is dropped. It stays set until the FIFO write side is reset by
``rst_wclk_n`` or ``rst_core_n``. The FIFO never fills in normal operation,
so a set bit 4 means that the core clock was stopped or too slow.


Collisions
==========

The table gives the outcome wherever two requests meet on one address or
resource, or says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Register access to STORE or LOG while the sequencer runs
     - The sequencer goes first. The access waits until the sequencer is idle
       and then completes.
   * - Register access to PART[n][a] while the sequencer runs, on the same
       partition or another
     - The sequencer goes first. The access waits until the sequencer is idle
       and then completes, so it never falls between the steps of a
       procedure.
   * - Write of RATE that changes bit 0 while the sequencer is busy (training,
       a switch, a reload or the store init)
     - Rejected. RATE keeps its value, SEQ_STATUS bit 2 is set and the write
       is acknowledged. One procedure runs at a time.
   * - Write of TRAIN_START while the sequencer is busy
     - Rejected in the same way.
   * - Write of TRAIN_CFG0 or TRAIN_CFG1 while training runs
     - The write completes. The running sweep keeps the settings that it took
       at its start, and the new ones apply to the next training.
   * - Read of RESULT_LO, RESULT_HI, LOG_COUNT or the found bits of
       SEQ_STATUS while training runs
     - The read completes and returns the sweep's progress so far, because a
       training start clears them and the sweep fills them in step by step.
       Read them when SEQ_STATUS bit 0 is clear.
   * - Low-half write to PART, then high-half write to STORE, or the reverse
     - One staging register serves both windows, so the high-half write
       takes the low half that was written last, to either window.
   * - Write of TRAIN_START, or of RATE that changes bit 0, while a reload is
       pending (``sts_wclk_reset`` and AUTO_RELOAD set, store init done)
     - The reload starts first and the write is rejected. Write it again when
       SEQ_STATUS bit 0 is clear.
   * - Rate switch while read data flows
     - Atoms continue. No sampled word is lost and no atom is misaligned. The
       word clock stops for a few cycles during the mux hand-over.
   * - Override enabled on a code during adaptation
     - The code port follows the OVERRIDE value within a few cycles and that
       code's accumulator holds. When the enable is cleared the port returns
       to the accumulator and updates resume.
   * - LOAD_RELEASE and an accumulator update in one cycle
     - The load wins, and the update of that cycle is discarded.
   * - FREEZE_SAVE and an accumulator update in one cycle
     - The order is free. SAVE holds the codes before or after that update.
   * - Write of OVERRIDE_EN and an accumulator update of that code in one
       cycle
     - The order is free. The update of that cycle is applied or discarded.
   * - Register access in the first cycle after ``rst_core_n`` ends
     - The access waits until the internal reset has released and then
       completes. STORE and LOG accesses also wait for the store init
       (about 130 cycles).
   * - Register access to PART[n] in the first cycle after ``rst_wclk_n<n>``
       ends
     - The access waits until the word-clock domain of channel n has left
       reset and then completes. If the reload of that channel is pending, it
       runs first and the access waits for it.
   * - Control access in flight when either reset asserts
     - It completes after the reset ends. A write that was performed just
       before a word-clock reset is performed again.
   * - A reload becomes pending while a register access to PART, STORE or
       LOG is being performed
     - The access completes first and the reload starts after it.
   * - Several channels need a reload
     - They are reloaded one at a time, lowest channel first.
   * - ``rst_wclk_n<n>`` held low with AUTO_RELOAD set
     - The reload of channel n starts and waits for the reset to end, so the
       sequencer stays busy for as long as the reset is held. Meanwhile
       every PART, STORE and LOG access waits, and a write of TRAIN_START or
       a change of RATE is rejected.
   * - Register access to PART[n] while ``rst_wclk_n<n>`` is held low
     - The access waits until the reset ends, with no timeout. The register
       port carries no other access meanwhile.
   * - Reload started while the word-clock reset is still asserted
     - The clear pulse is ignored and the reload waits for the reset to end.
       ``sts_wclk_reset`` stays set, so a second, identical reload follows.
   * - Bank read and bank write on the same bank in one cycle
     - The read goes first and the write waits in that bank's holding
       register. A read of an atom in a holding register is served from it.
   * - Atom arriving with 128 atoms held
     - The atom is dropped, OVERFLOW[n] counts it and its bit 31 is set.
   * - Decoded word arriving at a full partition FIFO
     - The word is dropped and STATUS bit 4 of that partition is set.
   * - OVERFLOW[n] clear and a dropped atom in one cycle
     - The order is free. The count reads 0 or 1 afterwards, and bit 31 is set
       exactly when the count is not 0.
   * - CLEAR_ERRCNT and a code error in one cycle
     - The order is free. The count reads 0 or the errors of that word.
   * - WINDOW_OPEN or WINDOW_CLOSE and a valid word in one cycle
     - The order is free. That word is counted or not.
   * - SEQ_STATUS read and a new reject
     - Cannot meet, because a reject comes from a register write and the port
       carries one access at a time.
   * - ``ctl_wclk_reset_clear`` while the word-clock reset is active
     - Ignored. ``sts_wclk_reset`` stays set.
   * - Write of AUTO_RELOAD that clears it in the cycle in which a
       partition's ``sts_wclk_reset`` is set
     - The order is free. The reload decision is registered, so a reload may
       start in the cycle after the write, while the write is acknowledged.
   * - Write of AUTO_RELOAD that clears it while a reload runs
     - Clearing AUTO_RELOAD does not stop a reload that has started. It runs
       to its end, and ``sts_wclk_reset`` stays set if its clear pulse came
       while the reset was still active. No second reload follows while
       AUTO_RELOAD stays clear.
