.. ==================================================================
.. top.rst                     Top-level units and their timing
.. ==================================================================

7.3 Top level
-------------

The top level ``phase_meter`` captures the converter's samples and sends
them to the partitions, runs the reference channel and its accumulator,
keeps the timebase, takes the position strobe, decodes the configuration
packets and collects the position words into the capture buffer. Its
own units are listed below. The reference channel ``u_reference`` is the
beat channel of section 7.1.

.. table:: Top-level units

   ============================  ===========================  ==========================================
   Instance                      Module                       Function
   ============================  ===========================  ==========================================
   ``u_reset``                   ``reset_synchronizer``       reset release and distribution
   ``u_timebase``                ``timebase``                 48-bit cycle count
   ``u_reference_accumulator``   ``reference_accumulator``    reference count, rate and loss
   ``u_strobe``                  ``strobe_synchronizer``      strobe edge, instant and sequence
   ``u_decoder``                 ``config_decoder``           packets, register bus, responses
   ``u_registers``               ``top_registers``            top registers of target 4
   ``u_capture``                 ``capture_buffer``           holding registers, FIFO, position bus
   ============================  ===========================  ==========================================

Every output port is driven straight from a flip-flop. The inputs
``cfg_valid``, ``cfg_data`` and ``cfg_last`` load an input register with
no other logic, and ``pos_ready`` and ``rsp_ready`` only choose between
next states that are formed from registered state. Signals from the
partitions (``reg_ready``, ``reg_response_valid``, ``reg_read_data``,
``word_valid`` and ``word_data``) pass at most a select and an enable
before their first top register.

7.3.1 Reset release and timebase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Edges are counted from R0, the first edge at which the synchronizer's
first stage samples ``rst_n`` high. The synchronizer releases the top's
own reset after R1. Each partition's ``rst_n`` pin and the strobe
synchronizer are released by one more register, after R2. Every one of
these registers is cleared asynchronously by ``rst_n`` itself.

.. table:: Reset release in edges from R0

   ==============================================================  =========
   Event                                                           Edge
   ==============================================================  =========
   top registers leave reset (``u_timebase``, decoder, capture)    after R1
   ``timebase`` loads 1, and k - 1 at edge Rk                      R2
   ``sample_valid`` rises, ``cfg_ready`` first rises               after R2
   partition ``rst_n`` pins rise                                   after R2
   partition retiming register releases, ``timebase`` loads 2      R3
   strobe synchronizer first samples ``strobe``                    R3
   earliest first high sample of a strobe that is taken            R4
   ``strobe_valid`` of that strobe                                 after R6
   ==============================================================  =========

A partition that releases its own reset through one retiming register
first counts at R4, when the top's timebase loads 3. Its 24-bit copy
must therefore hold 2 while it is in reset, which is the partition's
TIMEBASE_PRESET. The copy then equals bits 23:0 of ``timebase`` at every
edge from R3 on. A register added to or taken from the reset path on
either side changes the preset by the same count.

In ``test_mode`` the three reset outputs of ``u_reset`` follow ``rst_n``
directly. Each is a plain select on ``test_mode``, which is held for
the whole of a mode, so in functional mode the raw reset reaches the
synchronizer alone. The distribution registers are cleared by the
synchronized reset, so assertion stays asynchronous.

The high 24 bits of the timebase step on a carry that is registered one
cycle ahead from the low bits reading 0xFFFFFE, so no path runs through
all 48 bits. The count is the same as that of a plain counter.

7.3.2 Samples and reference channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The capture register ``converter_sample`` loads all five samples at the
edge after the converter drives them, so that it holds the sample taken
at edge E after edge E+3. Its placement is given in section 12.3. It
drives ``sample_data`` of the four partitions and the input of
``u_reference`` directly. A partition's pin register therefore loads
the sample at E+4. ``sample_valid`` is one register, high from R2 on.

``u_reference`` is built with the top's FIT_WINDOW, which must equal
the partitions' own, and with INPUT_DELAY = 4 (converter 2, capture
register 1, the channel's input register 1). Its ``clear`` is tied low,
since the reference channel has no soft reset. Its settings come from
the top registers 0x004 to 0x009, which reset to the same values as the
partitions' OFFSET, HYSTERESIS and COEFFICIENT registers.

7.3.3 Reference accumulator
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For every ``crossing_valid`` of ``u_reference`` the accumulator drives
``ref_valid`` high for one cycle, one edge later, with the fields below.
All of them reach the partitions through their pin registers.

.. table:: Reference outputs

   ===============  ====  ==========================================================
   Port             Bits  Value
   ===============  ====  ==========================================================
   ``ref_instant``  32    the crossing's instant, as ``u_reference`` gives it
   ``ref_count``    24    reference crossings since the hardware reset before this
                          one (0 for the first), wraps
   ``ref_rate``     24    rate register in the ``crossing_valid`` cycle, 0 before
                          the first
   ``ref_lost``     1     level, see below
   ===============  ====  ==========================================================

The rate estimate covers the last eight reference periods. At every
crossing that follows eight crossings without a loss in between, the
span S = (I_n - I_(n-8)) mod 2^20 is formed from the crossing instants
I, in instant units. The divider takes the newest span whenever it is
idle and gives

   rate = floor(2^35 / S), or 2^24 - 1 where S <= 2,048,

that is eight fringes over the span in 2^-32 fringe per instant unit.
It is a restoring divide with one quotient bit every two cycles, because
its 21-bit subtraction is split at bit 11 with the borrow registered. An
estimate takes 48 cycles and one to start. At 20 MHz (S = 13,653) the
rate is 2,516,643, and at 7.4 MHz (S about 36,901) it is about 931,100.

After the hardware reset or a loss, the divider takes the first span at
the end of the cycle after the ninth ``crossing_valid`` and loads the
rate register at the end of the 48th cycle after that. ``ref_rate``
takes the rate register as it stands in the ``crossing_valid`` cycle,
so every crossing whose ``crossing_valid`` is 50 or more cycles after
the ninth's carries the first estimate, and one 49 cycles after does
not. At 20 MHz this is about 110 cycles after the first crossing.
After a loss the history restarts with the first crossing that ends it, and ``ref_rate`` keeps the last estimate until a new one
is finished. The estimate's own resolution is one part in 900,000 or
better over the beat range. Its error is set by the fit error b of the
two end instants, in samples, at most 2 x b x 256 / S of the rate. At
the built window of 2 (b = 0.016 at 20 MHz) that is 0.06%, or
0.0006 fringe over one reference period of interpolation. The planned
window of 4 would give 0.4% and 0.004 fringe.

``ref_lost`` rises when 24 cycles have passed after a ``crossing_valid``
without another one, so a gap of 25 cycles or more between two crossings
makes it high from the 25th cycle until the edge after the next
crossing. After the hardware reset the first allowance is 64 cycles,
because the channel's filter must fill and its detector arm before the
first crossing. A reference that never appears is therefore lost 64
cycles after the top's reset is released. REFERENCE_STATUS bit 0 shows
``ref_lost``, and bit 1 records it until it is cleared.

7.3.4 Strobe synchronizer
~~~~~~~~~~~~~~~~~~~~~~~~~

Let E1 be the first edge at which the first synchronizer stage samples
``strobe`` high. The second stage holds it after E1+1, the edge detector
sees the rise in the next cycle, and ``strobe_valid`` is high for the
cycle after E1+2. The partitions take it into their pin registers at
E1+3. With it the synchronizer gives

   strobe_instant = 256 x T(E1) - 128 = {timebase - 2, 0x80},

where T(E1) is the value that ``timebase`` loads at E1 and ``timebase``
is read in the cycle before E1+2. ``strobe_sequence`` counts the strobes
taken, from 0 after the hardware reset, and STROBE_SEQUENCE reads the
number that the next strobe will carry. STROBE_SEQUENCE steps at edge
E1+2.

The two synchronizer stages and the edge register reset high. A strobe
that is high when the strobe synchronizer leaves reset, or that is first
sampled high at R3, is therefore not taken, and the first strobe that
can be taken has E1 = R4. This is the rule that edges in the 4 cycles
after ``rst_n`` rises are ignored.

7.3.5 Configuration decoder
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder takes one request word at a time into its input register.
``cfg_ready`` is high only while that register is empty and the decoder
can use a word: while it waits for a header, a data word or a word to
discard, and while a header or a data word without ``cfg_last`` is
being handled. It is never high after a word with ``cfg_last`` until the
last word of that request's response has been accepted. At most one
word is taken every two cycles.

.. table:: Decoder states

   ================  ============================================================
   State             Action
   ================  ============================================================
   HEADER            wait for a header word
   DECODE            check opcode, target and, for a read, the whole address range
   WRITE_DATA        take a data word; issue its write if the address is writable
   WRITE_ACCESS      wait for the write's response
   WRITE_NEXT        after a word that was not written, decide as WRITE_ACCESS does
   DISCARD           take words up to the one with ``cfg_last``
   STATUS            load the response header with its status
   RESPONSE          hold the response header until it is accepted
   READ_WAIT         wait for a read's response
   READ_DATA         hold a read data word until it is accepted
   ================  ============================================================

The rules below settle the cases that the interface leaves to the
design.

- The words of a request fall on address, address + 1 and so on, counted
  in 13 bits. An address above 0xFFF is unmapped, so nothing wraps.
- A write header with ``cfg_last`` is short (status 2) and writes
  nothing. A write whose (count + 1)-th data word has no ``cfg_last`` is
  long (status 3). Its words are written, and the rest up to
  ``cfg_last`` is discarded.
- A read header without ``cfg_last`` is long. The words up to
  ``cfg_last`` are discarded before the response starts.
- The address status of a read is found from its whole range in DECODE,
  before the header is sent. That of a write is collected word by word.
- An unmapped read returns 0 without an access. A write to an unmapped or
  read-only address is not issued.
- Unknown opcodes and targets (target 5 to 15) discard up to
  ``cfg_last`` and answer with the header alone, status 1.
- The reserved bits 11:8 of the request header are replaced by the
  status in the response.

A read's first access is issued as its response header is accepted, and
each later one as the data word before it is accepted, so a read never
holds more than one word. Register requests go to one target at a time.
The decoder holds ``reg_valid`` of that partition until ``reg_ready`` is
high at an edge and issues nothing more until the response. The selected
partition's ``reg_response_valid`` and ``reg_read_data`` are registered
on arrival. The top registers accept every request and answer at the
next edge.

With the partitions answering two cycles after the request cycle, a
data word of an axis write or read takes 5 to 6 cycles and a top
register word 4 to 5, while the streams are not held. A K2 write
that must wait for a read of the filter's gains takes 7. These figures
are not part of the interface.

7.3.6 Top registers
~~~~~~~~~~~~~~~~~~~

The registers are those of target 4 in the interface. The points below
add to it.

- CAPTURE_STATUS bits 9:0 count the words in the two banks, 0 to 512.
  Words in the holding registers, in the read pipeline and in the output
  queue are not counted.
- A dropped group or a ``ref_lost`` cycle in the same cycle as the write
  that clears its flag is kept: the flag stays set, and DROPPED_GROUPS
  restarts at 1.
- DROPPED_GROUPS stops at 0xFFFF.
- A read of TIMEBASE_LOW returns bits 31:0 of the value that
  ``timebase`` holds when the request reaches the registers, and latches
  bits 47:32 of the same value for TIMEBASE_HIGH.

7.3.7 Capture buffer
~~~~~~~~~~~~~~~~~~~~

All four partitions give their words in the same cycle, and the group
is taken on ``word_valid`` of ``u_axis0``. An admitted group is loaded
into four holding registers, where the axis field (bits 15:14) is set to
the partition's number and the overflow bit (9) to the pending overflow.
The partitions leave both fields at 0. From the holding registers each
word goes, in order, either straight to the output queue or into the
FIFO of the two banks.

.. table:: Capture buffer storage

   ========================  =====  ==========================================
   Stage                     Words  Contents
   ========================  =====  ==========================================
   holding registers         4      the group being stored
   banks                     512    even entries in ``u_capture_ram0``, odd
                                    in ``u_capture_ram1``
   read pipeline             2      macro access, then the register at its pins
   output queue              4      entry 0 is the ``pos_`` register
   ========================  =====  ==========================================

Each cycle is scheduled from registered state alone.

- A new word may enter the read pipeline or the queue only while the
  queue and the read pipeline together hold fewer than 4 words.
- A read is issued whenever the banks hold a word and the rule above
  allows it. Reads take priority over writes.
- A word bypasses the banks when the banks are empty, no read is in the
  pipeline and the rule above allows it. One word is bypassed per cycle.
- Otherwise the holding registers write their next word, in order, to
  the bank of the write pointer if that bank is not being read. With no
  read in the cycle, the next two words are written, one to each bank.
- ``pos_last`` is set on every fourth word that enters the queue.

A group is admitted when the holding registers are empty, or are
emptied in that cycle, and the banks will hold at most 508 words after
that cycle's read and writes. Otherwise the whole group is dropped,
CAPTURE_STATUS bit 16 is set, DROPPED_GROUPS counts it, and the four
words of the next admitted group carry overflow = 1. With 510 words in
the banks and ``pos_ready`` low, for example, every group is dropped.
If two words are then taken from the bus, the next group still finds
only three entries free and is dropped, and the one after it is
admitted. The sequence numbers show the gap.

The holding registers are emptied in at most 5 cycles however the bus
is held, since a bank is read in at most every other cycle. Groups that
arrive 5 or more cycles apart are therefore dropped only when the banks
are full. At the 4-cycle spacing of a 33 MHz strobe, a group can also
find the holding registers still busy while the bus is held. The model
drops 728 of 15,000 such groups under random back-pressure, and none at
5 and 6 cycles.

With the banks empty and ``pos_ready`` high, a group whose
``word_valid`` is high in the cycle after edge W is in the holding
registers after W+1. Its first word is on ``pos_data`` after W+2 and its
fourth after W+5. This is the 2 and 3 cycles of the latency table in
section 9. The banks drain at one word per cycle while ``pos_ready``
stays high.

7.3.8 Path offsets
~~~~~~~~~~~~~~~~~~

The top's share of the fixed delays is listed below.

.. table:: Top-level path offsets

   ===================================================  ========================
   Path                                                 Offset
   ===================================================  ========================
   sampling edge to ``converter_sample``                3 edges
   sampling edge to a partition's pin register          4 edges
   sampling edge to ``u_reference``'s input register    4 edges (INPUT_DELAY)
   ``crossing_valid`` to ``ref_valid``                  1 edge
   first high sample of ``strobe`` to ``strobe_valid``  2 edges
   strobe instant                                       256 x T(E1) - 128
   ``word_valid`` to the first word on ``pos_data``     2 edges
   first to fourth word of a group                      3 edges
   ===================================================  ========================

7.3.9 Unit tests
~~~~~~~~~~~~~~~~

The top-level model (``model/top.py``) writes the vectors of four unit
benches into ``tests/cases/top/``. Each bench compares the RTL with the
model and prints BENCH PASS or BENCH FAIL. Every bench was run in the
simulator and in Verilator and passed, and each failed once when one
expected value in its vectors was altered.

.. table:: Unit benches

   ===================  ======================================  ============================================
   Bench                Design                                  Content
   ===================  ======================================  ============================================
   ``decoder_tb``       ``config_decoder``, ``top_registers``   209 packets (583 words), every status, random
                                                                stalls on both streams and on ``reg_ready``,
                                                                response words compared in order
   ``capture_tb``       ``capture_buffer``, both banks          2,516 cycles compared cycle by cycle: bypass,
                                                                4-cycle strobes, fill, 39 drops, the two-word
                                                                case above, drain under random ``pos_ready``
   ``reference_tb``     ``reference_accumulator``               1,534 cycles: 7.4 to 32.6 MHz, losses, start-up
                                                                without a reference, saturation
   ``reset_tb``         ``reset_synchronizer``, ``timebase``,   1,343 edges over five resets: release edges,
                        ``strobe_synchronizer``                 timebase, strobes at R3 and R4, wrap of the
                                                                sequence, ``test_mode``
   ===================  ======================================  ============================================

The carry between the two halves of the timebase was checked once, in
a separate run of 50 million cycles against a plain counter. The benches
do not cover a mid-run change of ``test_mode`` and do not run the
decoder against the real partitions, which the top-level testbench does.
