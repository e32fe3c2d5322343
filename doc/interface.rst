======================
Ancud-CE Interface
======================

1 Ports
=======

The top level ``ancud_ce`` has the parameter ``LANES`` (default 2) and the ports below, in the order
of the RTL. Every port is synchronous to the rising edge of ``clk``, except the ``axi_`` ports, which
are synchronous to ``axi_clk``, and the asynchronous reset pins. ``axi_clk`` edges coincide with
``clk`` edges. The column "In reset" gives the output value while the reset of its domain is
asserted.

1.1 Clock, reset and mode pins
------------------------------

The clock, reset and mode pins are listed below.

=================  ===  =====  ==========================================================
Port               Dir  Width  Meaning
=================  ===  =====  ==========================================================
``clk``            in   1      core clock, 941 ps
``rst_n``          in   1      core reset, active low, asserted asynchronously
``axi_rst_n``      in   1      AXI slave and configuration reset, active low, asserted
                               asynchronously
``clk_div_phase``  in   1      divider phase from the modem, alternating 0 and 1 in
                               successive ``clk`` cycles
``test_mode``      in   1      1 in scan mode only, opens the ``axi_clk`` gate and bypasses
                               the reset synchronizers
=================  ===  =====  ==========================================================

``axi_clk`` rises at the ``clk`` edge after each edge that samples ``clk_div_phase`` high while the
divider flop is low. A phase stuck low stops ``axi_clk``, and a phase stuck high leaves it running
at half rate with an undefined phase. ``clk_div_phase`` must alternate at every rising ``clk`` edge
at which ``rst_n`` or ``axi_rst_n`` is low.

1.2 FFT port
------------

The FFT port on the west edge carries one RE of all four antennas per transfer.

================  ===  =====  ========  ===========================================================
Port              Dir  Width  In reset  Meaning
================  ===  =====  ========  ===========================================================
``fft_valid``     in   1                RE valid
``fft_ready``     out  1      0         RE accepted at a ``clk`` edge with ``fft_valid`` high
``fft_data``      in   96               antenna a in [24a+23:24a], I in the upper and Q in the
                                        lower 12 bits, signed
``fft_first``     in   1                this RE is subcarrier 0 of a TRS symbol
``fft_symbol``    in   4                OFDM symbol l (0 to 13), valid with ``fft_first``
``fft_slot``      in   5                slot n_s in the frame (0 to 19), valid with ``fft_first``
``fft_strobe``    in   1                slot strobe, no handshake
================  ===  =====  ========  ===========================================================

A transfer takes place at a rising ``clk`` edge at which ``fft_valid`` and ``fft_ready`` are both
high. ``fft_data``, ``fft_first``, ``fft_symbol`` and ``fft_slot`` are sampled only at a transfer.
``fft_ready`` does not depend combinationally on any ``fft_`` input. It is high when the core is out
of reset, no BIST run is in progress or claimed (section 3.2) and no symbol end is in progress,
and either a symbol is in progress or no pass is running or pending. A BIST start is never claimed
within a symbol, so ``fft_ready`` stays high there, and the FFT can send the 3,276 REs of a symbol
in 3,276 cycles. After the last RE it is low
while the estimator and loop run, and the first RE of the next symbol can be accepted at most 160
cycles after the last RE of the previous one.

When nothing else holds it low, ``fft_ready`` is high again at the ``clk`` edge after the one that
samples ``rlm_valid`` high, at the edge after the first one that samples ``mbist_done`` high, at
the second edge after a start decision that refuses a claimed BIST start (q + 4, section 3.2), and
at the second edge after a start decision that drops a pending pass, for any reason in section 3.3.

``fft_strobe`` is sampled at every ``clk`` edge, independent of the handshake. Each edge at which it
is high counts as one strobe, and a pulse of two cycles is two strobes. The strobe of a slot is sent
after the last RE of the slot's second TRS symbol has been transferred.

1.3 SINR and RLM ports
----------------------

The output ports on the east edge have no backpressure.

===================  ===  =====  ========  ===========================================================
Port                 Dir  Width  In reset  Meaning
===================  ===  =====  ========  ===========================================================
``sinr_valid``       out  1      0         high for one cycle per RE of a pass
``sinr_db``          out  12     0         SINR, signed, 1/16 dB per LSB
``sinr_symbol``      out  4      0         symbol l of the RE
``sinr_re``          out  12     0         subcarrier k of the RE
``rlm_valid``        out  1      0         one-cycle pulse per completed pass
``rlm_in_sync``      out  1      0         in-sync indication, held
``rlm_out_of_sync``  out  1      0         out-of-sync indication, held
``rlm_bler``         out  16     0         hypothetical BLER, unsigned Q0.16, held
``rlm_class``        out  2      0         Doppler class used by the pass, held
===================  ===  =====  ========  ===========================================================

``sinr_db``, ``sinr_symbol`` and ``sinr_re`` are valid in the cycles in which ``sinr_valid`` is high.
During a pass ``sinr_valid`` is high every ``4 / LANES`` cycles, in the order l = 0 to 13 and
k = 0 to 3,275. The held ``rlm_`` outputs take the new result in the cycle in which ``rlm_valid`` is
high and keep it until the next ``rlm_valid`` or ``rst_n``.

1.4 AXI4-Lite port
------------------

The AXI4-Lite slave on the south edge is clocked by ``axi_clk`` and reset by ``axi_rst_n``.

================  ===  =====  ========  ======================================================
Port              Dir  Width  In reset  Meaning
================  ===  =====  ========  ======================================================
``axi_awvalid``   in   1                write address valid
``axi_awready``   out  1      0         write address ready
``axi_awaddr``    in   16               byte address
``axi_wvalid``    in   1                write data valid
``axi_wready``    out  1      0         write data ready
``axi_wdata``     in   32               write data
``axi_wstrb``     in   4                byte enables
``axi_bvalid``    out  1      0         write response valid
``axi_bready``    in   1                write response ready
``axi_bresp``     out  2      0         00 OKAY, 10 SLVERR
``axi_arvalid``   in   1                read address valid
``axi_arready``   out  1      0         read address ready
``axi_araddr``    in   16               byte address
``axi_rvalid``    out  1      0         read data valid
``axi_rready``    in   1                read data ready
``axi_rdata``     out  32     0         read data
``axi_rresp``     out  2      0         00 OKAY, 10 SLVERR
================  ===  =====  ========  ======================================================

Each channel transfers at an ``axi_clk`` edge at which its valid and ready are both high. The slave
holds one write and one read at a time. The write address and data may arrive in either order or
together, and the slave waits for both. After the address handshake ``axi_awready`` stays low, and
after the data handshake ``axi_wready`` stays low, until the write response has been taken. After
the read address handshake ``axi_arready`` stays low until the read data has been taken. Outside the
resets of section 3.4 each ready is high whenever the slave holds no access of its channel, so a
valid waits for its ready only while the previous access of its channel is in progress.

A response stays valid with its data until the master takes it. The response delay is counted in
``axi_clk`` cycles from the last of the request handshakes of the access.

=====================================================  ===============
Access                                                 Response within
=====================================================  ===============
Register read or write                                 2 cycles
Unmapped access                                        2 cycles
Table write without all byte enables                   2 cycles
Table read or write, served or refused                 8 cycles
=====================================================  ===============

The slave does not answer EXOKAY or DECERR.

1.5 BIST port
-------------

The BIST pins on the south edge are synchronous to ``clk``.

================  ===  =====  ========  ===========================================================
Port              Dir  Width  In reset  Meaning
================  ===  =====  ========  ===========================================================
``mbist_start``   in   1                a transition from 0 to 1 requests a BIST run
``mbist_done``    out  1      0         high from the end of a run to the next accepted start
``mbist_fail``    out  1      0         valid with ``mbist_done``, some macro failed
================  ===  =====  ========  ===========================================================

``mbist_start`` passes two flops that reset to 1. A level held high through ``rst_n`` requests
nothing. A write of ``MBIST_CTRL.start`` counts as a transition sampled at the first ``axi_clk``
edge after the write's last request handshake, two ``clk`` cycles after it.

The controller checks a start at the first ``clk`` edge after the edge that samples the transition
and again at the second. The table gives what each outcome shows at the edges counted from the edge
that samples the transition.

=====  ==============================  ===============================  ===============================
Edge   Accepted                        Refused by the first check       Refused by the second check
=====  ==============================  ===============================  ===============================
1      ``MBIST_STATUS.busy`` rises     \-                               ``MBIST_STATUS.busy`` rises
2      ``mbist_done`` falls if high    ``MBIST_STATUS.refused`` is set  ``MBIST_STATUS.busy`` falls
3      ``STATUS.tables_lost`` is set   \-                               ``MBIST_STATUS.refused`` is set
=====  ==============================  ===============================  ===============================

A start has therefore been accepted when ``busy`` is still high after the second edge. An accepted
run raises ``mbist_done`` at most 3,000 cycles after ``MBIST_STATUS.busy`` rises.

1.6 Scan port
-------------

The scan pins are connected by scan insertion. In the RTL ``scan_out`` is tied to zero and the
inputs are unread.

================  ===  =====  ===========================================================
Port              Dir  Width  Meaning
================  ===  =====  ===========================================================
``scan_en``       in   1      shift enable, 1 during shift in scan mode
``scan_in``       in   12     chain inputs
``scan_out``      out  12     chain outputs
================  ===  =====  ===========================================================

2 Registers
===========

2.1 Access rules
----------------

The registers are 32 bits wide at byte addresses. The rules below apply to all accesses.

* A write updates only the bytes whose ``axi_wstrb`` bit is set. A write-1 field acts only when its
  byte is enabled.
* Reserved bits read 0 and ignore writes.
* A write to a read-only register is ignored and answered OKAY.
* Address bits 1:0 are ignored, so every access addresses a whole 32-bit word. An address outside
  the map is unmapped. A read of it returns 0 with SLVERR, and a write changes nothing and returns
  SLVERR.
* Registers marked "config" are reset by ``axi_rst_n``. Registers marked "core" are held in the core
  domain, are reset by ``rst_n`` and are read through the slave. While ``rst_n`` is asserted they
  read their reset values.
* A register read returns the value held in the ``clk`` cycle before the first ``axi_clk`` edge
  after its address handshake.
* W1 fields read 0. W1C fields are cleared by writing 1, and an event that sets the bit in the
  same cycle wins.

2.2 Register map
----------------

The register map is listed below.

===============  =================  ======  ===========  =========================================
Address          Name               Domain  Reset        Content
===============  =================  ======  ===========  =========================================
0x0000           ``ID``             fixed   0x41434501   block identifier
0x0004           ``CTRL``           config  0x00000000   run bit, table confirmation
0x0008           ``STATUS``         core    0x00003008   pass, ingest, BIST and history state
0x000C           ``SCRAMBLE``       config  0x00000000   NR scrambling identity
0x0010           ``LAYOUT``         config  0x00000050   pilot comb offset, tap split
0x0014           ``LOOP_GAIN``      config  0x00005231   loop gains as right shifts
0x0018           ``LOCK``           config  0x10000400   lock and unlock thresholds
0x001C           ``LOCK_COUNT``     config  0x00000004   updates below the lock threshold
0x0020           ``CLASS_THRESH``   config  0x088CB4C8   Doppler class thresholds, loop gate
0x0024           ``ICI_COEF``       config  0x00000000   ICI canceller coefficient per class
0x0028           ``ICI_RATIO01``    config  0x00000000   SINR ICI term, classes 0 and 1
0x002C           ``ICI_RATIO23``    config  0x00000000   SINR ICI term, classes 2 and 3
0x0030           ``EESM_OFFSET``    config  0x00000F60   SINR of EESM index 0
0x0034           ``QIN01``          config  0x199A199A   in-sync thresholds, classes 0 and 1
0x0038           ``QIN23``          config  0x199A199A   in-sync thresholds, classes 2 and 3
0x003C           ``QOUT01``         config  0x66666666   out-of-sync thresholds, classes 0 and 1
0x0040           ``QOUT23``         config  0x66666666   out-of-sync thresholds, classes 2 and 3
0x0044           ``DOPPLER``        core    0x00000020   loop state
0x0048           ``NOISE``          core    0x00000000   noise power of the last symbol
0x004C           ``RLM``            core    0x00000000   result of the last pass
0x0050           ``MBIST_CTRL``     core    0x00000000   BIST start
0x0054           ``MBIST_STATUS``   core    0x00000000   BIST state
0x0058           ``MBIST_FAIL``     core    0x00000000   fail flag per macro
0x0080 + 4i      ``MBIST_ADDR_i``   core    0x00000000   first failing address of macro i
                                                         (i = 0 to 21, up to 0x00D4)
0x2000 + 4e      EESM window        table                entry e = 0 to 255
0x2400 + 4e      BLER window        table                entry e = 0 to 255
0x4000 + 8w      COEF window        table                word w = 0 to 1,023, lower half at +0,
                                                         upper half at +4
===============  =================  ======  ===========  =========================================

The coefficient window takes 8 KB and therefore sits in its own aligned block from 0x4000 to
0x5FFF.

2.3 Fields
----------

The fields of each register are listed below. Unlisted bits are reserved.

=================  ========  =================  ======  ======  ====================================================
Register           Bits      Field              Access  Reset   Meaning
=================  ========  =================  ======  ======  ====================================================
``CTRL``           0         ``run``            RW      0       passes may start while set
``CTRL``           1         ``tables_ready``   W1      \-      clears ``STATUS.tables_lost``, ignored while BIST
                                                                runs or the core is in reset
``STATUS``         0         ``pass_busy``      RO      0       a pass is pending or running, from the cycle
                                                                after its strobe to the cycle before ``rlm_valid``
``STATUS``         1         ``ingest_busy``    RO      0       from the first RE of a symbol to its end,
                                                                after the loop update
``STATUS``         2         ``bist_busy``      RO      0       BIST run in progress
``STATUS``         3         ``tables_lost``    RO      1       set by ``rst_n`` and by an accepted BIST start
``STATUS``         4         ``pass_overrun``   W1C     0       a strobe found a pass running or pending
``STATUS``         5         ``bist_refused``   W1C     0       a BIST start was refused, same flop as
                                                                ``MBIST_STATUS.refused``
``STATUS``         11:8      ``hist_valid``     RO      0       valid flag of history slots 3 to 0
``STATUS``         13:12     ``hist_ptr``       RO      3       history slot of the newest complete symbol
``SCRAMBLE``       9:0       ``n_id``           RW      0       scrambling identity of the TRS
``LAYOUT``         1:0       ``k0``             RW      0       subcarrier of pilot 0
``LAYOUT``         7:4       ``tap_split``      RW      5       first symbol that takes the newer tap pair
``LOOP_GAIN``      3:0       ``kp_acq``         RW      1       proportional shift in ACQUIRE
``LOOP_GAIN``      7:4       ``ki_acq``         RW      3       integral shift in ACQUIRE
``LOOP_GAIN``      11:8      ``kp_trk``         RW      2       proportional shift in LOCKED
``LOOP_GAIN``      15:12     ``ki_trk``         RW      5       integral shift in LOCKED
``LOCK``           15:0      ``lock_thresh``    RW      0x0400  unsigned, units of ``theta`` (125 Hz)
``LOCK``           31:16     ``unlock_thresh``  RW      0x1000  unsigned, units of ``theta`` (500 Hz)
``LOCK_COUNT``     3:0       ``lock_count``     RW      4       updates needed to enter LOCKED
``CLASS_THRESH``   7:0       ``t1``             RW      0xC8    class 1 threshold, unsigned
``CLASS_THRESH``   15:8      ``t2``             RW      0xB4    class 2 threshold, unsigned
``CLASS_THRESH``   23:16     ``t3``             RW      0x8C    class 3 threshold, unsigned
``CLASS_THRESH``   31:24     ``t_gate``         RW      0x08    loop update skipped when
                                                                mag1 x 256 <= t_gate x P1
``ICI_COEF``       8c+7:8c   coefficient c      RW      0       signed Q0.7 coefficient of class c
``ICI_RATIO01``    15:0      ratio 0            RW      0       unsigned Q0.16, class 0
``ICI_RATIO01``    31:16     ratio 1            RW      0       unsigned Q0.16, class 1
``ICI_RATIO23``    15:0      ratio 2            RW      0       unsigned Q0.16, class 2
``ICI_RATIO23``    31:16     ratio 3            RW      0       unsigned Q0.16, class 3
``EESM_OFFSET``    11:0      ``eesm_offset``    RW      0xF60   signed, 1/16 dB (reset -10 dB)
``QIN01/23``       15:0      class 0 or 2       RW      0x199A  in-sync when BLER <= threshold
``QIN01/23``       31:16     class 1 or 3       RW      0x199A  in-sync when BLER <= threshold
``QOUT01/23``      15:0      class 0 or 2       RW      0x6666  out-of-sync when BLER >= threshold
``QOUT01/23``      31:16     class 1 or 3       RW      0x6666  out-of-sync when BLER >= threshold
``DOPPLER``        5:0       ``bin``            RO      32      Doppler bin, 62.5 Hz wide, bin 32 from 0 Hz
``DOPPLER``        9:8       ``class``          RO      0       Doppler class
``DOPPLER``        13:12     ``lock_state``     RO      0       0 ACQUIRE, 1 LOCKED
``DOPPLER``        31:16     ``theta``          RO      0       signed phase advance per slot, one turn =
                                                                16,384 (0.122 Hz)
``NOISE``          31:0      ``noise``          RO      0       NP of the last complete symbol
``RLM``            15:0      ``bler``           RO      0       unsigned Q0.16
``RLM``            21:16     ``eff_index``      RO      0       effective EESM index
``RLM``            24        ``in_sync``        RO      0       in-sync indication
``RLM``            25        ``out_of_sync``    RO      0       out-of-sync indication
``RLM``            27:26     ``class``          RO      0       class used by the pass
``MBIST_CTRL``     0         ``start``          W1      \-      same as a rising edge of ``mbist_start``
``MBIST_STATUS``   0         ``busy``           RO      0       run in progress
``MBIST_STATUS``   1         ``done``           RO      0       value of ``mbist_done``
``MBIST_STATUS``   2         ``fail``           RO      0       value of ``mbist_fail``
``MBIST_STATUS``   3         ``refused``        W1C     0       a start was refused
``MBIST_FAIL``     21:0      flag i             RO      0       macro i failed in the last run
``MBIST_ADDR_i``   7:0       ``address``        RO      0       first failing address of macro i
``MBIST_ADDR_i``   8         ``fail``           RO      0       macro i failed
=================  ========  =================  ======  ======  ====================================================

``DOPPLER`` and ``NOISE`` change only at the end of a symbol, when its last history word has been
written and the loop has updated, and not during a pass. ``NOISE`` changes at the last write and
``DOPPLER`` at most 160 cycles after the symbol's last RE. ``DOPPLER`` changes only after a
symbol with an in-slot lag, the second TRS symbol of a slot, whose correlation passes the gate. ``RLM`` changes in the cycle of
``rlm_valid``.

The BIST macro index i is assigned as follows.

==========  ====================================================
Index i     Macro
==========  ====================================================
0 to 15     history of antenna a, history slot s, at i = 4a + s
16 to 19    coefficient banks 0 to 3
20          EESM table
21          BLER table
==========  ====================================================

2.4 Table windows
-----------------

A table access is refused with SLVERR, without a macro access and with read data 0, while
``CTRL.run`` is set, ``STATUS.pass_busy`` is set, BIST is running or its start is being decided,
or the core is in reset. The check is made in the core, at the ``clk`` edge that takes the access
from the slave. A table write needs ``axi_wstrb`` = 0xF, else it gets SLVERR.

* An EESM or BLER write stores the 32-bit entry in its macro. Bits 31:16 of a BLER entry are stored
  and not used.
* A coefficient write to +0 stores the lower half in the staging register and returns OKAY. A write
  to +4 writes the upper half and the staged lower half to the macro word.
* The staging register is reset to 0 by ``axi_rst_n``, keeps its value after a word write and
  cannot be read.
* Reads of +0 and +4 return the lower and upper half of the macro word.

3 Meeting requests
==================

The outcome wherever two requests can meet on one address or resource is given below. "Free"
means that either order is correct and the testbench accepts both.

3.1 History and tables
----------------------

The history macros, the table macros and the table windows are shared as follows.

=================================================  =====================================================
Requests                                           Outcome
=================================================  =====================================================
History write and pass read                        cannot meet. Ingest and pass exclude each other,
                                                   because a new symbol waits while a pass runs or is
                                                   pending and a pending pass waits for the symbol end
History write and lag read                         cannot meet. The lag reads address the slots
                                                   ``s - 1`` and ``s - 2``, never the slot s being written
Lag read of lag 1 and lag 2                        different macros, read in the same cycle
New symbol and a stored tag                        the tags of slot s change at the first RE, the
                                                   lag checks read the tags of ``s - 1`` and ``s - 2``
Pass read and lag read                             cannot meet, as lag reads occur only during ingest
Table access and running or pending pass           access refused with SLVERR, pass unchanged
Table access after ``CTRL.run`` clears             refused until ``pass_busy`` falls, then served
Table access and pass start                        cannot meet. An access accepted with ``CTRL.run``
                                                   clear has used its macro before a later run write
                                                   can start a pass
Table read and ``CTRL.run`` write together         free. The read is served if it reaches the core
                                                   before run is set, else refused
Table read and table write together                served one after the other, order free. A read of
                                                   the written entry returns the old or new value
Coefficient writes to +0 and +4                    +4 writes the value staged last, 0 after
                                                   ``axi_rst_n``
=================================================  =====================================================

3.2 BIST and datapath
---------------------

BIST and the datapath share the macros through the collars. Edge q is the first ``clk`` edge that
samples ``mbist_start`` high, or for ``MBIST_CTRL.start`` the second ``clk`` edge after the write's
last request handshake. The start is claimed at q + 1 and accepted or refused at q + 2.
A claim holds ``fft_ready`` low at edges q + 2 and q + 3. After a refusal it is high again at
q + 4, and after an accepted start it stays low until the run ends (section 1.2).

=================================================  =====================================================
Requests                                           Outcome
=================================================  =====================================================
BIST start during a pass or with a pass pending    refused, ``MBIST_STATUS.refused`` set
BIST start during ingest of a symbol               refused
BIST start during a table access                   refused
BIST start during a BIST run                       refused
BIST start and a symbol's first RE                 a first RE transferred at or before q + 1 refuses
                                                   the start, and ``fft_ready`` stays high through the
                                                   symbol. A later first RE waits
Strobe sampled at q or q + 1                       pass pending, BIST start refused
Strobe sampled at q + 2                            pass pending for one cycle, dropped without an
                                                   overrun if the start is accepted
``mbist_start`` and ``MBIST_CTRL.start`` together  one run. The later request sets
                                                   ``MBIST_STATUS.refused``, unless the pin's
                                                   transition is sampled at the first ``axi_clk``
                                                   edge after the write's last request handshake,
                                                   so that both reach the controller in one cycle
Strobe during a BIST run                           dropped, ``pass_busy`` and ``pass_overrun`` stay
                                                   clear. For strobes the run lasts from q + 3 to
                                                   the edge at which ``mbist_done`` rises
Table access during a BIST run                     refused with SLVERR
``CTRL.tables_ready`` during a BIST run            ignored, ``tables_lost`` stays set
Register reads during a BIST run                   served, results read busy and cleared flags
=================================================  =====================================================

3.3 Slot strobe
---------------

A strobe meets ingest and passes as follows.

=================================================  =====================================================
Strobe arrives                                     Outcome
=================================================  =====================================================
with no symbol or pass in progress                 start conditions checked at the ``clk`` edge after
                                                   the edge that samples the strobe
during ingest of a symbol                          pass pending, conditions checked at the symbol end
while a pass is pending                            ``pass_overrun`` set, strobe dropped
during a pass, including its start cycle           ``pass_overrun`` set, strobe dropped
in the cycle of ``rlm_valid``                      pass pending, as the previous pass has ended
with ``CTRL.run`` clear at the check               dropped, no overrun
with ``tables_lost`` set at the check              dropped, no overrun
with no TRS pair as the two newest symbols         dropped, no overrun
with the TRS pair on symbols 6 and 10 or later     dropped, no overrun
while ``rst_n`` is asserted                        ignored
together with a ``CTRL.run`` write                 free, the check sees the old or new value
=================================================  =====================================================

3.4 Resets
----------

The AXI port behaves as follows during and after each reset.

=================================================  =====================================================
Case                                               Outcome
=================================================  =====================================================
Register access during ``rst_n``                   completes, core registers read reset values, writes
                                                   to core fields have no effect
Table access during ``rst_n``                      SLVERR
Table access interrupted by ``rst_n``              SLVERR, with read data 0 for a read. The entry
                                                   of a write may or may not be written
Any access during ``axi_rst_n``                    no handshake, all ready and valid outputs low
Access in flight when ``axi_rst_n`` falls          abandoned without response, the master is reset too
Core W1 or W1C write when ``axi_rst_n`` falls      acts if ``axi_rst_n`` falls after the ``axi_clk``
                                                   edge that raises its ``axi_bvalid``, else has no
                                                   effect (``MBIST_CTRL.start``,
                                                   ``CTRL.tables_ready``, the W1C bits)
Table write in the core when ``axi_rst_n`` falls   the entry is written whole or not at all
First access after ``rst_n``                       register accesses served as usual. A table access
                                                   whose address handshake completes 5 or more ``clk``
                                                   cycles after ``rst_n`` rises is served, earlier
                                                   ones may get SLVERR
First access after ``axi_rst_n``                   waits for ready, which is low at every ``clk`` edge
                                                   up to the third after ``axi_rst_n`` rises and high
                                                   by the second ``axi_clk`` edge after that, then
                                                   served normally
First RE after ``rst_n``                           waits for ``fft_ready``, which is low at every
                                                   ``clk`` edge up to and including the fourth after
                                                   ``rst_n`` rises and high at the fifth, unless a
                                                   strobe sampled at the fourth edge has made a pass
                                                   pending. The RE then starts a symbol if it
                                                   carries ``fft_first``
First strobe after ``rst_n``                       dropped unless the two TRS symbols of one slot have
                                                   been ingested and ``CTRL.tables_ready`` written
=================================================  =====================================================

3.5 Registers
-------------

Register accesses meet as follows.

=================================================  =====================================================
Requests                                           Outcome
=================================================  =====================================================
Write and read of one register in one cycle        free, the read returns the old or new value
W1C write and a setting event in one cycle         the bit stays set
``CTRL.tables_ready`` and BIST start in one cycle  BIST wins, ``tables_lost`` stays set
Write to ``LAYOUT.k0`` while passes run            taken by the next symbol and the next pass, which
                                                   then disagree (change k0 with ``CTRL.run`` clear)
=================================================  =====================================================
