============================
Appenzell-DQRX specification
============================

Appenzell-DQRX receives the read data of one 32-bit GDDR7 device in ASAP7.
Four identical channel partitions (``dqrx_channel``, instances ``u_ch0`` to
``u_ch3``) each take eight DQ pins from the PHY. A partition decodes the 11b7s
PAM3 symbols of its pins into 256-bit read atoms, adapts the receiver codes of
every pin and hands the atoms to the core clock. The top (``dqrx_top``) buffers
the atoms in ping-pong SRAM banks and returns them to the fabric. It also holds
the training sequencer, the state store, the sweep log and the register port.
The partition is hardened once and placed four times. The corner of record is
SS at 0.63 V and 100 C.

Ports, registers and the outcome of colliding requests are specified in the
interface document (``interface.rst``).

.. list-table:: Main quantities
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - Word clock, high rate (WCLK_F)
     - 916.6 ps (36 Gbps x 7/11 / 21 = 1.0909 GHz)
   * - Word clock, low rate (WCLK_H)
     - 1833.3 ps, 2:1 synchronous with WCLK_F
   * - Core clock (CORE_CLK)
     - 833.3 ps (1.2 GHz)
   * - Scan clock (SCAN_CLK)
     - 10 ns
   * - Pins per partition, symbols per pin and cycle
     - 8, 21
   * - Atoms per channel
     - 33 per 32 word-clock cycles (288 Gbps at the high rate)
   * - Taps per pin (TAPS)
     - 2
   * - Codes per pin (NCODES)
     - TAPS + 3 = 5
   * - Cell estimate
     - 26,000 per partition, 14,000 at the top, 10 SRAMs

TAPS is 2. It was set from the cell count of the first synthesis (66,481
partition cells at TAPS = 3 and 60,689 at TAPS = 2, recorded in ``runs/``), as
the value nearest the estimate. TAPS changes the code bus and the
adaptation logic, never the data path or the throughput.


Data flow
=========

Each pin delivers 21 symbols a word-clock cycle, each as two thermometer
comparator bits and an error-slicer sign. In a partition the samples pass
through the units below, all on the word clock up to the FIFO.

.. list-table:: Partition units
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Clock
     - Function
   * - ``dqrx_clkroot``
     - raw WCLK_F, WCLK_H
     - rate mux, test mux, root of both trees
   * - ``dqrx_ingress``
     - word clock
     - 504-bit sample port register, ``phy_valid``, read-start mark
   * - ``dqrx_decode``
     - word clock
     - 24 group decoders, code-error counters, 264-bit word
   * - ``dqrx_adapt``
     - word clock
     - adaptation of TAPS taps, two thresholds and the error level per pin,
       shadow and save registers, code port register
   * - ``dqrx_train_cnt``
     - word clock
     - comparator counters for training
   * - ``dqrx_afifo``
     - word clock to core clock
     - 265 x 8 asynchronous FIFO with Gray pointers
   * - ``dqrx_gearbox``
     - core clock
     - 8 x (33 to 32) packing, atom port register
   * - ``dqrx_chan_ctrl``
     - both
     - partition registers, control-port crossing, reset synchronizers

The FIFO word is the 264-bit decoded word plus the read-start mark. The core
side packs each pin's 33 bits a word into that pin's 32-bit slice of the atom.
32 words make 33 atoms, so at the high rate a channel produces
33/32 x 1.0909 GHz = 1.125 G atoms/s. Against the 1.2 GHz core clock this is a
FIFO read duty of 1.125 / 1.2 = 93.75%. At the low rate it is 46.9%. The
gearbox must therefore sustain one word a core cycle, less one cycle for every
33rd atom, and the FIFO never fills in normal operation.

.. list-table:: Top units
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Function
   * - ``dqrx_regs`` (``u_regs``)
     - register port, top registers, windows onto the partitions, the store
       and the log
   * - request pipeline (``ctl_*_pipe`` in ``dqrx_top``)
     - the partition request of the register port and the sequencer,
       registered once more on its way to the control registers
   * - control registers (``g_ctl[0]`` to ``g_ctl[3]`` in ``dqrx_top``)
     - the control inputs, the acknowledge and the read data of each
       partition, registered beside its pins
   * - ``dqrx_seq`` (``u_seq``)
     - store init, training, rate switch, reload after a word-clock reset
   * - ``dqrx_rr`` (``u_rr0`` to ``u_rr3``)
     - atom register beside the banks, holding registers, bank control,
       skid buffer, read-return port register, overflow status
   * - ``dqrx_bank_ram`` (x8)
     - wrapper of ``fakeram7_64x256``, two per channel
   * - ``dqrx_state_ram`` (``u_state_ram``)
     - wrapper of ``fakeram7_128x64``, the state store
   * - ``dqrx_log_ram`` (``u_log_ram``)
     - wrapper of ``fakeram_256x64``, the sweep log

Every unit output that leaves a partition or the top is registered. Logic
between flops is kept to about 12 to 14 levels of simple gates. Latency is
free except in the adaptation loop.


Sample and code encodings
=========================

In ``phy_sample``, pin p (0 to 7) and symbol k (0 to 20, symbol 0 earliest in
time) occupy three bits.

===============  ========================================
Bit              Content
===============  ========================================
63p + 3k         lower comparator ``lo``
63p + 3k + 1     upper comparator ``up``
63p + 3k + 2     error sign ``es``
===============  ========================================

The comparator pair gives the level of the symbol. The trit used by the
decoder is t = level + 1.

=========  =======  ====  ==================================
(up, lo)   Level    Trit  Note
=========  =======  ====  ==================================
(0, 0)     -1       0
(0, 1)     0        1
(1, 1)     +1       2
(1, 0)     0        1     thermometer bubble, a code error
=========  =======  ====  ==================================

The code bus carries NCODES 7-bit unsigned codes per pin at
``phy_code[(p*NCODES + c)*7 +: 7]``. Code index c runs over the DFE taps 1 to
TAPS (c = 0 to TAPS-1), then the high threshold ``thr_hi`` (c = TAPS), the low
threshold ``thr_lo`` (c = TAPS+1) and the error level ``lvl`` (c = TAPS+2).
At TAPS = 2 the bus is 8 x 5 x 7 = 280 bits. Every code resets to 64.


11b7s decoding
==============

Group g (0 to 2) of a pin is symbols 7g to 7g+6. Its value is

::

    V = sum over i = 0..6 of t(7g+i) * 3^(6-i)

so the first symbol is the most significant trit. The encoder in the PHY and
the model writes an 11-bit value D as the seven base-3 digits of D, most
significant first. The decoder is the inverse.

* V < 2048: the group's data is V[10:0].
* V >= 2048: a code error, and the data is the fill value 11'h000. These are
  the 139 patterns from trits (2,2,1,0,2,1,2) to (2,2,2,2,2,2,2).
* A group with one or more bubbles is one code error. Each bubble is taken as
  level 0 and the group is decoded from the substituted trits by the two rules
  above, so it can still yield data.

Of the 16,384 comparator patterns of a group, 2,048 decode without error, 139
are out of range and 14,197 contain a bubble. A group counts at most once, so a
pin records at most three code errors a word. ``ERRCNT[p]`` counts the code
errors of valid words of pin p (32 bits, saturating).

Group g of pin p gives bits [11g+10:11g] of that pin's 33-bit word, and the
partition word holds pin p at ``word[33p +: 33]``.

The table below lists all 2,048 values with their symbol patterns. It is
generated by ``model/gen_11b7s_table.py`` from the encoder rule above. Do not
edit it by hand.

.. csv-table:: 11b7s mapping
   :file: 11b7s_table.csv
   :header-rows: 2


Packing and the read-start mark
===============================

Each pin's decoded bits form a stream, least significant word bit first. Atom
slice p (``atom_data[32p +: 32]``) holds the next 32 stream bits of pin p,
with the earliest bit at bit 32p. All pins move in lockstep, so the gearbox
emits an atom when every pin holds at least 32 bits, and keeps at most 64
bits a pin. A read of W words gives floor(33W/32) atoms. The remaining bits
are discarded at the next read start.

``dqrx_ingress`` marks a valid word as a read start when ``phy_valid`` was low
in the previous cycle. Its ``prev_valid`` flop resets to 1, so a stream that is
already running when a word-clock reset ends is not marked. The mark travels
with the word through the decoder and the FIFO. The gearbox discards its
leftover bits when a marked word arrives. After any reset or flush it discards
words until the next marked word, so the first atom of every read starts with
the first bit of the read's first word.


Adaptation
==========

Adaptation is sign-sign LMS per pin and code, and it runs on valid words only.
The decision d(k) of symbol k is its level (a bubble counts as 0) and the
error e(k) is +1 when ``es`` is 1 and -1 otherwise. The decisions before
symbol 0 come from the register ``hist``, which holds the last TAPS decisions
of the most recent valid word (d(-m) is symbol 21-m of that word). It resets to
level 0.

.. list-table:: Update terms of one word
   :header-rows: 1
   :widths: 25 15 60

   * - Code
     - c
     - S
   * - tap j (1 to TAPS)
     - j-1
     - sum over k = 0..20 of e(k) x d(k-j)
   * - ``thr_hi``
     - TAPS
     - sum of e(k) over symbols with d(k) in {0, +1}
   * - ``thr_lo``
     - TAPS+1
     - sum of e(k) over symbols with d(k) in {-1, 0}
   * - ``lvl``
     - TAPS+2
     - sum of e(k) x d(k) over symbols with d(k) not 0

S lies between -21 and +21. Each code has a 17-bit unsigned accumulator with 10
fraction bits. Its code is ``acc[16:10]`` and it resets to {7'd64, 10'd512}.
The update is

::

    acc_next = min(max(acc + S * 2^(10-g), 0), 131071)

where g is the loop gain shift from ``GAIN`` (the tap field for every tap, the
threshold field for both thresholds, the level field for the level). A shift
above 10 acts as 10. One unit of S therefore moves a code by 2^-g steps. With
the reset gain of 6 a code moves at most 21/64 of a step a word.

A code is updated only when the word is valid, adaptation is not frozen and
the code's override enable is clear. The code at the port is the override
value while its override enable is set, and ``acc[16:10]`` otherwise. The
accumulator of an overridden code holds its value.

The loop is counted in word-clock edges from the sample at the partition pin
to the updated code at the pin. The PHY's loop stability bounds it at 7. This
design uses 5, which leaves two stages for timing.

=====  ================================================================
Edge   Register
=====  ================================================================
1      sample port register
2      masked sign products and three 7-term partial sums per code
3      21-term sum shifted by the gain, a signed increment
4      accumulator, added and saturated in one cycle
5      code port register ``phy_code``
=====  ================================================================

While frozen, no accumulator is updated, and stages 2 and 3 keep running.

Shadow, save and load
---------------------

Each pin has three 64-bit state registers with codes at [7c+6:7c]. ``SHADOW``
is written by the core side. ``SAVE`` receives the live codes, with bit 63 as
its valid bit. The commands act on every pin and code in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Command
     - Effect
   * - FREEZE_SAVE
     - freeze, copy the live codes of every pin to ``SAVE``, set save valid
   * - LOAD_RELEASE
     - load every accumulator with {SHADOW code, 10'd512}, release the freeze
   * - FREEZE, RELEASE
     - freeze or release only
   * - INVALIDATE_SAVE
     - clear save valid

After a word-clock reset adaptation is frozen, the accumulators hold their
reset value, save valid is 0 and every shadow code is 64. Adaptation stays
frozen until a LOAD_RELEASE or RELEASE.


State store and training
========================

The state store (128 x 64) holds a baseline and a live state for every pin and
rate. Entry e = {pin5[4:0], rate, kind} = 4 x pin5 + 2 x rate + kind, where
pin5 = 8 x channel + pin, rate is 0 for the high rate and 1 for the low rate,
and kind is 0 for the baseline and 1 for the live state. An entry holds the
codes at [7c+6:7c] and its valid bit at bit 63. After ``rst_core_n`` the
sequencer clears all 128 entries (about 130 core cycles) and then sets
``SEQ_STATUS`` bit 1.

The sequencer runs one procedure at a time: store init, training, a rate
switch or a reload. On the store and the log it has priority over the
register port: the port accesses them only while the sequencer is idle, so
the two never enable the store or the log in the same cycle, and the shared
pins follow the port's own access flags.

Training sweep
--------------

``TRAIN_START`` names a channel and a kind. Kind 0 sweeps ``thr_hi`` and counts
the upper comparator, kind 1 sweeps ``thr_lo`` with the lower comparator, and
kind 2 sweeps ``lvl`` with the error sign. Step s uses code
start + s x step from ``TRAIN_CFG0``. The sweep ends after the programmed
number of steps (at most 128) or before the first code above 127.

1. Set the swept code's ``OVERRIDE_EN`` bit of all 8 pins (read, modify,
   write).
2. For each step, write the swept field of ``OVERRIDE[p]`` of every pin (read,
   modify, write, so the other fields keep their values), issue WINDOW_OPEN,
   wait the window length of ``TRAIN_CFG1`` in core cycles, issue WINDOW_CLOSE
   and read ``TRAIN[p]`` of every pin.
3. Write log entry s and count it in ``LOG_COUNT``.
4. For each pin, the first step with words > 0 and 2 x count >= 21 x words
   (more than half of the swept comparator's bits were 1) gives the pin's
   result code and sets its found bit.
5. After the sweep, clear the swept code's ``OVERRIDE_EN`` bit of all 8 pins
   (read, modify, write), including bits that were set before the sweep.
6. If ``TRAIN_START`` bit 4 is set, for each found pin read the baseline entry
   of that pin at the current rate, replace the swept code field and set bit 63.

After the ``TRAIN`` reads of each step the sequencer reads ``OVERRIDE_EN``. If
the swept code's bit of any pin reads 0, the sweep stops. That step is not
logged, and ``LOG_COUNT`` keeps the number of steps logged before it. Every
found bit and ``RESULT`` field is cleared, the baseline is not written, and
step 5 follows. A word-clock reset of the channel clears the enables, and
because that reset comes from the PHY, software cannot keep it out of a sweep.
Found bits and ``RESULT`` therefore come only from steps whose window ran with
the step's code on the port.

Log entry s holds, for pin p at [8p+7:8p], min(255, count >> scale), where
count is the swept comparator's field of ``TRAIN[p]`` and scale is
``TRAIN_CFG1[19:16]``. Entries at and above ``LOG_COUNT`` are not written by
the last training.

Note that the ``TRAIN`` counters are 16-bit and saturate. The crossing test can
only succeed while 21 x words <= 2 x 65,535, that is up to 6,241 valid words a
window. At the high rate a core cycle brings 0.909 words, so keep the window at
or below 6,800 core cycles (twice that at the low rate).

Step 6 keeps the other fields of the baseline entry as read. After store init
they are 0, so write a complete baseline through the ``STORE`` window before
you train with bit 4 set, or the codes that were not trained load as 0.

Rate switch
-----------

A write of ``RATE`` that changes bit 0 starts a switch of all channels to rate
r. The sequencer handles ch0 to ch3 in turn. While adaptation still runs it
preloads the new rate's state, so the freeze is short.

1. For each pin, read live{ch, p, r}. If it is valid, use it, else use
   baseline{ch, p, r} if valid, else all codes 64. Write it to ``SHADOW[p]``.
2. Issue FREEZE_SAVE.
3. Set the channel's ``ctl_rate`` to r and wait until its ``sts_rate`` is r.
4. Issue LOAD_RELEASE.
5. For each pin, read ``SAVE[p]``. If bit 63 is set, write it to live{ch, p,
   old rate} with bit 63 set.
6. Issue INVALIDATE_SAVE.

A channel's ``ctl_rate`` changes only in step 3. The limit of 64 cycles is
counted in the new word clock, from the cycle in which FREEZE_SAVE freezes
adaptation to the first accumulator update from the loaded state. Steps 1 and 5
lie outside this window. Inside it are the FREEZE_SAVE acknowledgement, the
rate-mux hand-over, the ``sts_rate`` synchronizer, the LOAD_RELEASE access and
the first update, with the top's control registers on ``ctl_rate``, on the
request and on the acknowledge, and the pipeline stages of the request and
the acknowledge. By count of their synchronizer stages this is 22 to 24
cycles of WCLK_F after a switch to the high rate, an estimate that the
50-switch netlist simulation measures.

Reload after a word-clock reset
-------------------------------

When a channel's ``sts_wclk_reset`` is set, ``AUTO_RELOAD`` is set, the store
init is done and the sequencer is idle, the sequencer reloads that channel.
It pulses ``ctl_wclk_reset_clear``, writes 0 to ``OVERRIDE_EN``, issues
WINDOW_CLOSE, loads ``SHADOW`` as in step 1 of the switch for the requested
rate, and issues LOAD_RELEASE. Nothing is saved, because
``SAVE`` is invalid after the reset (its codes read 0) and is never written
to the store.
Adaptation stays frozen until the reload.

Note that a core reset also sets ``sts_wclk_reset`` of every channel and
clears the store. With ``AUTO_RELOAD`` at its reset value every channel is then
reloaded with codes of 64, so the adaptation state that the core reset kept is
replaced, every override is dropped and a training window that the reset left
open is closed. A core reset also returns ``RATE`` and every ``ctl_rate`` to 0, so a
channel at the low rate moves to the high rate without the switch sequence.


Read return
===========

The two banks of a channel form one 128-atom FIFO. Atom n is written to bank
n mod 2 at address (n/2) mod 64, and reads follow in the same order, so a write
and a read proceed in one cycle on different banks. The arriving atom is
registered beside the banks. Each bank has its own one-entry holding register,
and both banks can write in one cycle. When a read and a write want the same
bank the read goes first and the write waits in that bank's holding register.
A read of an atom that is still in a holding register is served from it.
Because the core clock is 6.7% faster than the atom rate, a backlog drains
whenever ``rr_ready`` is high.

The banks and the holding registers hold 128 atoms. An atom that arrives when
128 are held is dropped and counted in ``OVERFLOW[n]``. Atoms already read out
into the output register and its two skid entries are not part of the 128, so
with ``rr_ready`` held low a channel takes 131 atoms before it drops one. A
dropped atom is counted in the cycle after it arrives. SRAM read data is used
only in the cycle after the read, because the kit's model gives unknown data
while ``ce`` is low. ``rr_data`` and ``rr_valid`` leave from a registered skid
buffer, which gives one atom a cycle while ``rr_ready`` is high.

``rr_ready`` reaches only the D inputs of registers, never a clock gate's
enable, because a gate's clock pin sits well ahead of its registers in the
tree. Every atom that lands from a bank is written into the free skid entry,
whether it is pushed or goes straight to the output register, so the skid
gates open on the landing alone. The output register's gate opens whenever an
atom waits (landing or in the skid), and ``rr_ready`` decides at the
register's D whether it loads or holds.


Resets
======

Each clock domain has its own reset, asserted asynchronously and released
through a reset synchronizer (``dqrx_rst_sync``, two flops) in its clock.
Every control flop has a synchronous active-low reset. The wide data
registers have none: the request pipeline's fields, the second read-data
stage, and the holding, skid and output data registers of each read-return
unit. Each of them is qualified by a valid or request bit that is reset, or
is loaded from reset registers within two edges of a reset. The partition's
word-clock read-data register has no reset either. It holds the read data of
the last access, and ``sts_rdata`` loads it only behind an access. In test
mode the reset synchronizers pass their input through.

.. list-table:: Effect of each reset alone
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - Resets
     - Also
   * - ``rst_wclk_n<n>``
     - word-clock domain of channel n: ingress, decode and error counters,
       adaptation (frozen, accumulators at reset, save invalid, shadow 64),
       training counters and window, partition registers, word-clock side of
       the control crossing, FIFO write side
     - flushes the FIFO read side, the gearbox and the core side of the
       control crossing, forces the rate mux to WCLK_F while low, sets
       ``sts_wclk_reset``
   * - ``rst_core_n``
     - core side of every partition (FIFO read side, gearbox, core side of
       the control crossing) and the whole top, including the store init
     - flushes every FIFO write side and the word-clock side of every control
       crossing, sets every ``sts_wclk_reset``. The adaptation state,
       ``OVERRIDE``, ``OVERRIDE_EN`` and an open training window are kept.
       The reload that follows with ``AUTO_RELOAD`` set clears
       ``OVERRIDE_EN`` and closes the window before it loads ``SHADOW``. A
       partition register write that meets the reset is performed whole or
       dropped.

A partition has four reset synchronizers. Word-clock logic is reset from
``rst_wclk_n`` and core logic from ``rst_core_n``. A flush from
``rst_wclk_n & rst_core_n`` clears the FIFO write side and the word-clock side
of the control crossing (word clock), and the FIFO read side, the gearbox and
the core side of the control crossing (core clock), one edge after either reset
asserts. Either reset alone therefore leaves the FIFO empty and consistent. No
port accepts a transfer while the logic behind it is in reset. A control access
waits while either side of the crossing is in reset and completes after it.

The flush can assert at any moment of a cycle. The partition's write strobes
and the load enable of its read data therefore come from registers alone, and
no asynchronously asserted reset reaches the D input or the clock-gate enable
of a register that it does not clear (``make reset-reach`` checks this). SRAM
``ce`` also comes from registers, which the core reset clears, so a reset never
cuts an SRAM access short.

Minimum reset length
--------------------

Both resets must be held for at least 16 ns with all clocks running. The count
is made in cycles of WCLK_H (1833.3 ps), the slowest clock that a reset must
clear, for a channel at the low rate, which is the longest case. At that rate
either reset hands the rate mux over to WCLK_F, a word-clock reset by forcing
the select to 0 and a core reset by returning the partition's registered rate
to 0.

.. list-table:: WCLK_H cycles by reset
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - ``rst_wclk_n``
     - ``rst_core_n``
   * - The reset arrives just after an edge
     - 1
     - 1
   * - The partition's rate register takes 0 at the next core-clock edge
     - 0
     - 1
   * - The rate mux hands over to WCLK_F: ``en_h`` falls after two falling
       WCLK_H edges, ``en_f`` rises after two falling WCLK_F edges, with no
       word-clock edge meanwhile
     - 3
     - 3
   * - Gated stages: the ICG latches its enable, which contains the reset, and
       the next edge resets the stage
     - 1
     - 1
   * - Crossings: ``sts_wclk_reset`` takes the word-clock reset through its
       two-flop synchronizer in the core clock, and the flop behind it acts.
       A core reset sets it directly, and the flush reaches both sides of the
       FIFO and of the control crossing without a synchronizer.
     - 3
     - 0
   * - Total
     - 8 (14.7 ns)
     - 6 (11.0 ns)

16 ns is 8.7 WCLK_H cycles and covers both. The count is conservative, because
the core-clock steps run at 833.3 ps and the word clock runs at WCLK_F after
the hand-over.


Clocks
======

===========================  ====================  =================  =========
SDC clock                    Top port              Partition port     Period
===========================  ====================  =================  =========
``WCLK_F0`` to ``WCLK_F3``   ``wclk_f0..3``        ``wclk_f``         916.6 ps
``WCLK_H0`` to ``WCLK_H3``   ``wclk_h0..3``        ``wclk_h``         1833.3 ps
``CORE_CLK``                 ``core_clk``          ``core_clk``       833.3 ps
``SCAN_CLK``                 ``scan_clk``          ``scan_clk``       10 ns
===========================  ====================  =================  =========

WCLK_F and WCLK_H of one channel are synchronous. Every other pair is
asynchronous. Uncertainty is 25 ps for setup (45 ps on WCLK_H) and 10 ps for
hold. The modes are ``high_rate``, ``low_rate`` and ``scan_shift``. The
functional modes select the rate-mux input by case analysis on its gating
cells, and no generated clock sits on the mux output. In ``scan_shift`` every
register gets SCAN_CLK, with ``test_mode`` and ``scan_en`` held by case
analysis, and only that mode defines SCAN_CLK.

Clock roots
-----------

The word-clock root of a partition (``dqrx_clkroot``) is, in this order, the
rate mux, the test mux and the branches to the ICGs. The core clock of a
partition and of the top passes its own test mux. Each root has one ungated
branch for the port registers, the valid, pointer and handshake flops and the
synchronizers, and the ICGs of the data registers hang off the same root.

The rate mux is glitch-free. Its select is ``ctl_rate``, registered on the
core clock and reset to 0 by ``rst_core_n``, and forced to 0 (WCLK_F) while
``rst_wclk_n`` is low. For each input clock a two-flop synchronizer on
the falling edge of that clock takes (select of this input and not the other
enable), and its last flop is this input's enable. The output is
NAND2(NAND2(wclk_f, en_f), NAND2(wclk_h, en_h)) built from hand-instantiated
``NAND2x2_ASAP7_75t_R`` cells in ``dqrx_clk_nand2``. No non-inverting cell may
sit between the clock pins and the mux output, and neither repair nor tree
building may touch these cells. The mux flops have no reset, clear themselves,
stay out of scan and must not be merged or retimed. The test mux
(``test_mode ? scan_clk : clock``) is built from the same NAND2 wrapper, with an
inverter on ``test_mode`` only.

On a hand-over the old input stops after two of its falling edges and the new
one starts after two of its own, so the word clock is stopped for 1.5 to 2.5
periods of the new clock. The mux never gives a phase shorter than half a
WCLK_F period, 458.3 ps, against the PHY's bound of 458 ps. The 0.3 ps margin
is all that is left for duty-cycle distortion, which is why the mux is two
matched inverting stages. The 50-switch simulation measures the pulse at the
mux output on the routed netlist with delays at the slow and fast corners.

Crossings
---------

Every crossing uses a ``dqrx_sync2`` two-flop synchronizer, a Gray-coded FIFO
pointer, or data held stable under a synchronized four-phase handshake. See
*Timing Analysis: Setup/Hold Time and Metastability*, sections 3.5 and 3.7
for the synchronizer and handshake, and section 4.3 for Gray-coded pointers.
``sts_rate`` is ``en_h`` synchronized into the core clock. Crossings are
bounded by ``set_max_delay -ignore_clock_latency`` of at most 0.8 ns with
``set_false_path -hold``, never by clock groups.

The control crossing (``dqrx_chan_ctrl``) carries a request level through a
``dqrx_sync2`` to the word-clock side, which performs the access, holds the read
data and raises an acknowledge level. That level returns through a
``dqrx_sync2`` and the core side pulses ``sts_ack``. The word-clock side drops
its acknowledge when it sees the request low.

The register port loads a partition request (``ctl_req``, ``ctl_we``,
``ctl_addr``, ``ctl_wdata``) beside the sequencer in the west column. A
pipeline stage in the middle of the die copies it every cycle
(``ctl_req_pipe``, ``ctl_we_pipe``, ``ctl_addr_pipe``, ``ctl_wdata_pipe``),
and the control stage of each partition (``g_ctl[n]``) registers it once
more beside the partition's pins, together with ``ctl_rate`` and
``ctl_wclk_reset_clear``. Each request wire from the west column to the
middle and from the middle to a partition therefore has a cycle with no logic
on it. The acknowledge has no such cycle: ``part_rdata`` in the middle is
loaded by ``ctl_ack``, which selects the stage's ``sts_ack_q`` by
``ctl_channel`` and gates it with ``ctl_req``. Both are register-port
registers outside the middle stage, so this path carries the select logic
over the whole distance from them to the middle. The
partition sees a request two cycles after ``ctl_req`` rises, and
``ctl_rate`` one cycle after the sequencer sets it. The pipeline stage has no
load enable, and only its request bits are reset.

The control stage also registers ``sts_ack`` and ``sts_rdata`` beside the
pins, because the partition launches them late in the cycle and the register
port is up to 650 um away. The register port takes the acknowledge of the
requested channel from the stage (``ctl_ack``), drops ``ctl_req`` on it and
captures that channel's read data in ``part_rdata``, which is placed in the
middle of the die. ``part_done`` and ``part_rdata`` are registered once more
beside the register port's read mux and the sequencer (``part_done_pipe``,
``part_rdata_pipe``), and only these copies are used.

The control stage drops its request on the partition's own ``sts_ack`` and
keeps it low (``acked``) until ``ctl_req_pipe`` falls, so the partition sees
the request after its acknowledge only in the ``sts_ack`` cycle itself. That
is safe because the partition accepts a request only while its synchronized
acknowledge is low, and that synchronizer still holds the acknowledge then,
whatever the clock ratio. ``acked`` clears only in a cycle in which
``ctl_req_pipe`` is low, so ``ctl_req`` must be low for at least one cycle
between two requests to one channel, or the stage would hold the second
request low for good. Every new request is loaded after ``part_done_pipe``
of the previous one, which leaves ``ctl_req`` low for at least three cycles.
The pipeline and the control stage add four core cycles to every partition
access from the register port or the sequencer.


Idle gating
===========

At idle the word clocks run and no reads arrive. Only data registers sit
behind ICGs (``dqrx_icg`` around ``ICGx1_ASAP7_75t_R``). The enable of a gate
in front of registers with a reset contains their input valid, their own valid
and the reset of their domain, so the stage always gets the edge that empties
it and the edges that reset it. The gates of the SRAM clock pins and of the
partition's word-clock read-data register open on an access alone. The ICG
test enable is ``test_mode | scan_en``.

.. list-table:: Registers and their clocks
   :header-rows: 1
   :widths: 40 60

   * - Registers
     - Clock (enable)
   * - sample port register, ``phy_valid``, read-start mark, every valid flop,
       FIFO pointers and flush, synchronizers, handshake and control state,
       register-port registers, the partition request pipeline and the second
       read-data stage, ``atom_valid``, ``rr_valid``
     - ungated branch
   * - decoder stages and error counters
     - ICG (input valid, own valid, counter clear, reset)
   * - adaptation stages 2 to 4 and ``hist``
     - ICG (valid word in the stage, load, reset)
   * - code port register ``phy_code``
     - ICG on the port branch (any code of the partition may change this
       cycle by update, load or override write, or reset)
   * - training counters
     - ICG (window open with a valid word, window command, reset)
   * - FIFO storage
     - ICG (write, reset)
   * - gearbox data registers
     - ICG (FIFO not empty, a pin holds 32 bits or more, output valid, reset)
   * - atom port register ``atom_data``
     - ICG on the port branch (new atom, reset)
   * - atom register beside the banks, holding registers
     - ICG (atom valid, holding register loaded or emptied, reset)
   * - skid entry
     - ICG on the port branch (atom landing at its entry, reset)
   * - read-return port register ``rr_data``
     - ICG on the port branch (atom landing or in the skid, reset), with
       ``rr_ready`` choosing load or hold at D
   * - control stage read data ``g_ctl[n].rdata``
     - ICG (``sts_ack`` of the partition, reset)
   * - every SRAM clock pin
     - own ICG (``ce`` of the access)

Idle cell power must be at most 15% of full load. The budget below shares
this out by register group, as a share of full-load cell power of the whole
design. The idle-power measurement reports the groups against it.

.. list-table:: Idle-power budget
   :header-rows: 1
   :widths: 60 20

   * - Group
     - Budget
   * - sample port registers (4 x 507 flops on the word clock)
     - 4%
   * - other ungated flops (valid, pointer, synchronizer, handshake, control,
       register port)
     - 3%
   * - clock trees up to the ICGs, ICG cells, rate and test muxes
     - 5%
   * - gated data registers and SRAMs (gates closed)
     - 1%
   * - leakage of every cell
     - 2%
   * - Total
     - 15%


Scan
====

Synthesis uses the scan cell ``SDFHx1_ASAP7_75t_R`` in place of the plain
flops. No functional flop has an asynchronous reset, so the swap needs no
asynchronous pins. The wide data registers named under Resets have no reset
at all. The reset synchronizers (asynchronous flops, bypassed in test mode)
and the rate-mux flops stay out of the chains. No chain crosses a
clock domain or ends on the first stage of a synchronizer.

A partition has 8 chains: 7 on the word clock and 1 on the core clock. The top
has 4 chains of its own on the core clock, and the 32 partition chains go
straight to top ports, so ``scan_in[8n+7:8n]`` and ``scan_out[8n+7:8n]`` belong
to ``u_ch<n>`` and bits [35:32] to the top's own chains. In RTL the partition
``scan_out`` and the top's bits [35:32] are tied to 0. The flow inserts the
chains. Shift runs at SCAN_CLK (10 ns) with 2.5 ns port budgets.

Every reset (``rst_core_n`` and each ``rst_wclk_n<n>``) must be held inactive
(high) while scan shifts and in capture, as the usual scan protocol does. The
functional resets are synchronous and enter each flop ahead of its D input,
which ``scan_en`` deselects in shift, so a reset that toggled in shift would
not disturb a chain. Holding the resets removes only paths that cannot
disturb shift, such as a reset reaching the partitions' rate-mux
synchronizers. The ``scan_shift`` constraints of both levels hold the resets
at 1 by case analysis. Capture is not a timed mode.

In shift every scan flop loads SI, since ``scan_en`` reaches its SE pin
through buffers alone and is held at 1. The top's ``scan_shift``
constraints therefore take the hold check off the D pin of each top scan
flop: the kit's Liberty states its conditional hold checks on D under !SE,
and the timer keeps the cell's unconditional default check under case
analysis, which this exception removes. Setup on D and every check on SI
stay. ``scripts/scan_enable_check.py`` (``make scan-enable-top``) checks
the premise on the final top netlist: every scan flop's SE net leads back
to ``scan_en`` through non-inverting buffers, and with SE at 1 the cell's
next state does not depend on D. On build r23, before the exception,
sign-off read scan_shift hold at -110.8 ps at SS_shift on 3,359 endpoints.
A one-corner reading of the same layout with OpenSTA put all but two of
its 3,381 failing endpoints on such D pins, which the flop does not select
in shift. On build r24, with the exception, sign-off passes scan_shift hold
at SS_shift and TT_shift. The register-port inputs reach only such D pins
in shift, so that mode gives them no hold check.


Floorplan
=========

Partition
---------

The plan estimated the partition at 26,000 cells of 0.17 um2, which gives
about 132 um by 66 um at 58% utilization. The design holds more flip-flops
than that estimate counted (8,411 in a partition, 6,142 in the top), and it
synthesizes to 59,952 cells at TAPS = 2 (7,322 um2 without synthesis
buffers). That count is the planned size; nothing is padded or cut to move
it. The flow sizes the core from the synthesized area.

::

    cells         7,322 um2 + 613 um2 of scan flops
    tree, repair  7,935 x 1.15                = 9,125 um2
    outline       9,125 / 0.58                = 15,733 um2
    2:1 outline   177.12 x 88.56 um on the site and row grid
    die           179.28 x 90.72 um           = 16,264 um2 (limit 17,300 um2)

Build r08 ended with 72,063 cells and 9,473 um2 of standard cells (60.5%),
because the repair after the tree took 11,856 hold buffers on scan inputs
that joined two clock leaves. The chains are now restitched by leaf after
the tree, which took that repair to 4,717 buffers on r10's placement.

The partition's long edge is on the PHY. It is built as eight vertical pin
slices in DQ order along the south edge. Each slice holds its pin's 63 sample
pins and 35 code pins, its input register, decoders, adaptation loops and counters, so no
PHY wire crosses a slice. The FIFO storage, the gearbox and the core-side
control form a band along the north edge, and each slice's atom bits leave
above it. The word-clock root sits at the south centre beside the word-clock
pins. ``core_clk``, ``rst_core_n`` and the core chain's scan pins enter in the
middle of the north control pins, above the core-clock band, and the
core-clock mux sits below them in a fence of its own. The partition routes on
M1 to M6 and brings its supply up to M6.

The south edge carries 504 sample pins, 280 code pins and ``phy_valid``.

::

    pins          504 + 280 + 1               = 785
    demand        785 / 132 um                = 5.95 pins/um (one every 0.168 um)
    M5, every third track (3 x 48 nm)         = 6.94 pins/um (916 on 132 um)
    M3, every third track (3 x 36 nm)         = 9.26 pins/um

M5 alone holds the pins with 17% to spare. That margin is too small for the
clock and reset pins and the tracks that the supply straps block, so M3 is the
second pin layer.

Top
---

The plan's estimate gave a top of about 615 um by 160 um at 52% utilization.
With the partitions at their built size the top of build r11 was 804.82 by
196.56 um, with 36,292 cells (about 22,000 after synthesis, against an
estimate of 14,000) and 53.5% utilization counted with the SRAMs and
partitions as placed area. Scan, port buffers, clock trees and repair grow
the standard-cell area by about 1.54 from synthesis to the routed layout
(build r18), so the core is sized for 51.5% of the macros plus that grown
area. Build r20 is 804.82 by 207.36 um (166,887 um2, against the limit of
171,500 um2) and ends at 51.22%. The four partitions stand
in a row on the south edge above a band of about 6 um that holds the port
buffers of the PHY ports. Every routing channel is under 12 um: the gaps
between partitions and the channel between the partitions and the banks
above them, which is the only run for horizontal wires through the middle
rows, since the partitions take every layer up to M6. The banks' row is
placed on the 2.16 um row grid at most 11.9 um above the partitions. On
build r26 the partitions stand 10.80 um apart and the banks 10.22 um above
them. Above each partition its two banks stand side by side with pins facing
inward (one in R0, one mirrored), with the read-return logic in the gap between
them and the read-return ports straight above on the north edge. A column of
about 45 um on the west holds the register port, the sequencer, the state store
and the sweep log. The top routes on M1 to M7, and its M7 straps join each
partition's M6 grid and the SRAMs' M4 pins. The partitions' core-clock trunk
runs from the north-centre ``core_clk`` port down between the middle bank pairs
to a spine just above the partitions, in the band beside the atom
re-registers, and reaches each partition's north-centre ``core_clk`` pin.

.. list-table:: Macros
   :header-rows: 1
   :widths: 30 25 15 15 15

   * - Macro
     - Use
     - Count
     - Size (um)
     - Area (um2)
   * - ``fakeram7_64x256``
     - banks
     - 8
     - 33.25 x 46.8
     - 12,448.8
   * - ``fakeram7_128x64``
     - state store
     - 1
     - 16.72 x 21.6
     - 361.2
   * - ``fakeram_256x64``
     - sweep log
     - 1
     - 16.72 x 42.0
     - 702.2

::

    width         45 + 4 x 132 + 3 x 12       = 609 um, plus edge margins = 615 um
    height        6 + 66 + 46.8               = 118.8 um, plus the channels
                                                to the banks and the north edge = 160 um
    cells         14,000 x 0.17 x 1.15        = 2,737 um2
    macros        12,448.8 + 361.2 + 702.2    = 13,512 um2
    partitions    4 x 132 x 66                = 34,848 um2
    utilization   51,097 / (615 x 160)        = 52%

Two banks side by side take 66.5 um of the 132 um above a partition, which
leaves up to 65.5 um for the read-return logic between them. With the
partition at 177.12 x 88.56 um the same arrangement gave the top core of
802.66 x 194.40 um that build r11 used.


Budgets
=======

Port budgets
------------

A port budget is the part of the clock period spent outside the block. It
counts from the mean clock arrival at the port registers, as sign-off measures
it, and the PHY aligns its side to that arrival. The port registers of each
clock sit on one ungated branch and are balanced within sign-off's window for
port registers. In the low-rate mode the PHY ports are timed against WCLK_H of
their channel.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Level
     - Ports
     - Budget
   * - top
     - ``phy_sample*``, ``phy_valid*`` in, ``phy_code*`` out
     - 350 ps each way
   * - top
     - ``rr_data*``, ``rr_valid*``, ``rr_ready*``
     - 420 ps
   * - top
     - ``reg_*``
     - 375 ps each way
   * - partition
     - ``phy_*``
     - 380 ps outside, each way
   * - partition
     - ``atom_data``, ``atom_valid``, ``sts_*`` out
     - 400 ps
   * - partition
     - ``ctl_*`` in
     - 400 ps
   * - both
     - every port in ``scan_shift``
     - 2.5 ns

The partition's budgets are its own and are derived from the top's. A budget
is the time spent outside the level. On the PHY side the top's 350 ps grows by
the port-buffer band and the wire to the partition edge, taken as 30 ps, so the
partition's PHY ports are constrained with 380 ps outside. Its core-clock ports face the top's registers
beside the banks and in the sequencer, and 400 ps of the core period is spent
outside the partition on the way there.

Clock budgets
-------------

=========================  ==============  =======
Clock                      Insertion       Skew
=========================  ==============  =======
word clock (through mux)   under 420 ps    80 ps
core clock (hierarchy)     under 600 ps    100 ps
=========================  ==============  =======

The word-clock insertion counts from the top port through the rate mux and the
test mux to the registers. The core-clock figures cover the top's tree and the
partitions' trees together, at SS on extracted parasitics. Each level has its
share, which its own runs check, and flat timing checks the sum.

.. list-table:: Shares by level, SS
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - Insertion
     - Skew
   * - word clock, top port to partition pin (straight across the port band)
     - 10 ps
     - none
   * - word clock, partition pin to registers
     - 410 ps
     - 80 ps
   * - core clock, top port to each partition's pin (trunk)
     - 250 ps
     - pins within 10 ps
   * - core clock, partition pin to registers
     - 330 ps
     - 50 ps
   * - core clock, top registers
     - within 20 ps of the partitions' registers
     - 40 ps

The partition's word-clock share is spent as follows. The figures are the
budget and a trial build's placement of the tree, which the routed builds
replace.

.. list-table:: Word-clock tree of the partition, SS
   :header-rows: 1
   :widths: 40 15 15 30

   * - Part
     - Budget
     - Trial
     - Levels
   * - rate mux and test mux, pin to root buffer
     - 100 ps
     - 130.5 ps
     - four NAND2x2 and two trim loads
   * - root buffer and trunk to the clock gates
     - 140 ps
     - 149.6 ps
     - root, two spine and gate-trunk buffers
   * - clock gate
     - 30 ps
     - 20.5 ps
     - ICGx2, copied per region for the FIFO store
   * - leaves below the gate
     - 90 ps
     - 83.2 ps
     - two levels
   * - routing margin
     - 40 ps
     - 7.1 ps
     -

Each level has a hold-buffer budget: about 2,000 at the top, where the atom is
re-registered beside the banks, and about 5,000 in a partition once its chains
are ordered by clock leaf. Every run record counts them by launch and capture
group (``scripts/hold_buffer_table.tcl``).

Power and cells
---------------

Static IR drop is shared between the levels, since their drops add: 1.0%
inside a partition (6.3 mV) and 2.0% at the top (12.6 mV), 3% in total. The top
assumes 5 mW for each bank and 2 mW for the store and the log, 44 mW in all.
The top's IR analysis must also carry each partition's own full-load current,
drawn at the partition's M6 supply connections, and the M7 straps are sized for
the total.

SLVT cells are at most 25% of each level's cells. The cell ceilings are twice
the estimates, 52,000 for the partition and 28,000 for the top. The SRAMs have
a typical-only timing model, so every SRAM timing figure is an estimate and
carries a 10% derate. Their 50 ps hold at every corner is met with the atom
re-registered beside the banks, and about 2,000 hold buffers are expected at
the top.
