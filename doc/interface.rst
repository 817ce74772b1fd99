Bongora-RSD interface
=====================

This is what the block shows at its ports and registers. Every rule that a
testbench needs is given here once. Times are relative to the clock named
for each port. All clk_core ports are sampled and driven on the rising
edge, and their budgets count from the mean clk_core arrival at the
block's registers.

Ports
-----

Read input (west edge)
~~~~~~~~~~~~~~~~~~~~~~

+-----------------+-------+-----+----------------------------------------------------------+
| port            | width | dir | function                                                 |
+=================+=======+=====+==========================================================+
| ``rd_valid``    | 1     | in  | a codeword is presented this cycle                       |
+-----------------+-------+-----+----------------------------------------------------------+
| ``rd_tag``      | 12    | in  | the read's tag, returned on ``rel_tag``                  |
+-----------------+-------+-----+----------------------------------------------------------+
| ``rd_data``     | 576   | in  | the codeword, symbol i in bits 8i+7:8i                   |
+-----------------+-------+-----+----------------------------------------------------------+

The interface is valid-only and takes one codeword a cycle. A read is
accepted only against a credit that ``sch_credit`` granted since the core
reset ended and that no earlier read has used. A credit granted in the
same cycle as a read does not count for that read. A read without a
credit is dropped: DROP_COUNT counts it and STATUS.overflow is set. While
the core domain is in reset every read is discarded without being counted.

Release and scheduler (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

+----------------------+-------+-----+-----------------------------------------------------+
| port                 | width | dir | function                                            |
+======================+=======+=====+=====================================================+
| ``rel_valid``        | 1     | out | a codeword is released this cycle                   |
+----------------------+-------+-----+-----------------------------------------------------+
| ``rel_tag``          | 12    | out | its tag                                             |
+----------------------+-------+-----+-----------------------------------------------------+
| ``rel_status``       | 2     | out | 0 clean, 1 pin corrected, 2 symbols corrected,      |
|                      |       |     | 3 uncorrectable                                     |
+----------------------+-------+-----+-----------------------------------------------------+
| ``rel_data``         | 512   | out | corrected data symbols 0 to 63, symbol i in bits    |
|                      |       |     | 8i+7:8i; for status 3, the data as received         |
+----------------------+-------+-----+-----------------------------------------------------+
| ``sch_credit``       | 1     | out | one credit returned this cycle                      |
+----------------------+-------+-----+-----------------------------------------------------+
| ``sch_reread_valid`` | 1     | out | a re-read request is presented                      |
+----------------------+-------+-----+-----------------------------------------------------+
| ``sch_reread_tag``   | 12    | out | the tag to read again                               |
+----------------------+-------+-----+-----------------------------------------------------+
| ``sch_reread_ready`` | 1     | in  | the scheduler takes the request this cycle          |
+----------------------+-------+-----+-----------------------------------------------------+

Codewords are released in the order in which they were accepted, one a
cycle at most, with no back-pressure. The latency from the cycle in which
``rd_valid`` is presented to the cycle in which ``rel_valid`` is presented
is exactly 7 clk_core cycles when nothing older is pending, and longer
only behind an older codeword in the slow path. ``rel_tag``,
``rel_status`` and ``rel_data`` are meaningful only with ``rel_valid``.

Every release returns one credit. It is owed from the release decision,
and owed credits leave on ``sch_credit`` one a cycle with no gap, so a
release's credit leaves with its ``rel_valid`` when no other credit is
owed. Four cycles after the core reset ends, the block starts to return
128 initial credits, one a cycle, merged with the release credits so that
``sch_credit`` carries at most one a cycle.
The scheduler may leave its reset one cycle after the block and still see
every credit.

Each status-3 release pushes its tag into a four-entry re-read queue, in
release order. The tag is presented from the cycle of its ``rel_valid``,
behind the tags already queued. ``sch_reread_valid`` and
``sch_reread_tag`` hold until the cycle in which ``sch_reread_ready`` is
also high. The scheduler must
accept re-read requests without waiting for a credit. The block never
drops a re-read request: release waits rather than overfill the queue.

APB (south edge)
~~~~~~~~~~~~~~~~

+------------------+-------+-----+----------------------------------------------+
| port             | width | dir | function                                     |
+==================+=======+=====+==============================================+
| ``apb_psel``     | 1     | in  | APB3 select                                  |
+------------------+-------+-----+----------------------------------------------+
| ``apb_penable``  | 1     | in  | access phase                                 |
+------------------+-------+-----+----------------------------------------------+
| ``apb_pwrite``   | 1     | in  | write                                        |
+------------------+-------+-----+----------------------------------------------+
| ``apb_paddr``    | 12    | in  | byte address, word aligned                   |
+------------------+-------+-----+----------------------------------------------+
| ``apb_pwdata``   | 32    | in  | write data                                   |
+------------------+-------+-----+----------------------------------------------+
| ``apb_prdata``   | 32    | out | read data, zero with ``apb_pslverr``         |
+------------------+-------+-----+----------------------------------------------+
| ``apb_pready``   | 1     | out | access complete                              |
+------------------+-------+-----+----------------------------------------------+
| ``apb_pslverr``  | 1     | out | access failed                                |
+------------------+-------+-----+----------------------------------------------+

All APB ports are in the pclk domain, with 5 ns of input and output delay.
Addresses 0x000 to 0x0FF, listed or not, answer with no wait state.
Addresses from 0x100 up are in the core domain and answer after the
bridge's round trip, two synchronizer stages each way, whether the
register exists or not. That takes three wait states at either rate, and
up to five as the synchronizers resolve. A read returns the value from
before any event in the cycle in which the access reaches the core, and
STATUS shows occupancy and credits as they are in that cycle. An accepted
read leaves STATUS[23:16] in the cycle after ``rd_valid`` and enters
STATUS[15:8] one cycle later.

An access that starts in the first pclk cycle after ``presetn`` ends
takes one wait state at any address, because the APB reset synchronizer
releases on the second pclk edge. This holds after a power-on reset too,
and the cycle counts from the restart when pclk was stopped during the
reset. A core-domain access that fails with ``apb_pslverr`` in that cycle
also takes the one wait state.

Clocks, resets and test (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

+------------------+-------+-----+----------------------------------------------------+
| port             | width | dir | function                                           |
+==================+=======+=====+====================================================+
| ``clk_hbm``      | 1     | in  | 1.125 GHz from the memory PLL                      |
+------------------+-------+-----+----------------------------------------------------+
| ``clk_soc``      | 1     | in  | 750 MHz from the fabric PLL                        |
+------------------+-------+-----+----------------------------------------------------+
| ``pclk``         | 1     | in  | 100 MHz APB clock                                  |
+------------------+-------+-----+----------------------------------------------------+
| ``scan_clk``     | 1     | in  | 100 MHz tester clock, used only in test mode       |
+------------------+-------+-----+----------------------------------------------------+
| ``rst_n``        | 1     | in  | channel reset, active low, asynchronous            |
+------------------+-------+-----+----------------------------------------------------+
| ``presetn``      | 1     | in  | APB reset, active low, asynchronous                |
+------------------+-------+-----+----------------------------------------------------+
| ``clk_core_out`` | 1     | out | clk_core for the neighbours                        |
+------------------+-------+-----+----------------------------------------------------+
| ``test_mode``    | 1     | in  | 1 selects scan_clk for every scan flop             |
+------------------+-------+-----+----------------------------------------------------+
| ``scan_en``      | 1     | in  | 1 shifts the chains                                |
+------------------+-------+-----+----------------------------------------------------+
| ``scan_in``      | 16    | in  | chain inputs                                       |
+------------------+-------+-----+----------------------------------------------------+
| ``scan_out``     | 16    | out | chain outputs, low in the RTL                      |
+------------------+-------+-----+----------------------------------------------------+

In functional use ``test_mode`` and ``scan_en`` are 0.

Registers
---------

+-------------------+--------------------------+--------+--------------------------------------------------+
| address           | name                     | access | contents                                         |
+===================+==========================+========+==================================================+
| 0x000             | ID                       | RO     | 0x5253_0001                                      |
+-------------------+--------------------------+--------+--------------------------------------------------+
| 0x004             | CLOCK_SELECT             | RW     | [0] 0 clk_hbm, 1 clk_soc                         |
+-------------------+--------------------------+--------+--------------------------------------------------+
| 0x008             | CLOCK_STATUS             | RO     | [0] hbm side on, [1] soc side on, [2] switch     |
|                   |                          |        | pending, [3] core domain in reset                |
+-------------------+--------------------------+--------+--------------------------------------------------+
| 0x100             | CONTROL                  | WO     | write 1 to clear: [0] class counters, [1] pin    |
|                   |                          |        | counters, [2] error log, [3] drop count and      |
|                   |                          |        | overflow; reads 0                                |
+-------------------+--------------------------+--------+--------------------------------------------------+
| 0x104             | STATUS                   | RO     | [0] overflow, [1] error log valid, [15:8]        |
|                   |                          |        | entries occupied, [23:16] credits held by the    |
|                   |                          |        | ingress                                          |
+-------------------+--------------------------+--------+--------------------------------------------------+
| 0x108             | DROP_COUNT               | RO     | reads dropped without a credit                   |
+-------------------+--------------------------+--------+--------------------------------------------------+
| 0x110             | CLEAN_COUNT              | RO     | releases with status 0                           |
+-------------------+--------------------------+--------+--------------------------------------------------+
| 0x114             | PIN_COUNT                | RO     | releases with status 1                           |
+-------------------+--------------------------+--------+--------------------------------------------------+
| 0x118             | SYMBOL_COUNT             | RO     | releases with status 2                           |
+-------------------+--------------------------+--------+--------------------------------------------------+
| 0x11C             | UNCORRECTABLE_COUNT      | RO     | releases with status 3                           |
+-------------------+--------------------------+--------+--------------------------------------------------+
| 0x140 + 4k,       | PIN_ERRORS_k             | RO     | byte b: status-1 releases on pin 4k+b            |
| k = 0 to 8        |                          |        |                                                  |
+-------------------+--------------------------+--------+--------------------------------------------------+
| 0x180             | LOG_STATUS               | RO     | [11:0] tag, [13:12] status, [31] valid           |
+-------------------+--------------------------+--------+--------------------------------------------------+
| 0x200 + 4k,       | LOG_DATA_k               | RO     | raw codeword bits 32k+31:32k, check symbols      |
| k = 0 to 17       |                          |        | included                                         |
+-------------------+--------------------------+--------+--------------------------------------------------+

Counters are 32 bits and saturate at 0xFFFF_FFFF, the per-pin counters
are 8 bits and saturate at 0xFF. Any other address completes with
``apb_pslverr`` and read data 0. Bits that the table does not list
(CLOCK_SELECT[31:1], CLOCK_STATUS[31:4], STATUS[7:2] and STATUS[31:24])
read 0, and writes to them are ignored. A write to a read-only register is
ignored without error. CLOCK_STATUS.pending is set while the selected
side is not on, which includes a select toward a stopped source. The
log captures the first status-3 release after it was last cleared or
reset and holds it. LOG_STATUS and LOG_DATA read 0 while the log is not
valid. A dropped read is counted in the cycle after it was presented.

Reset values: every counter, the log and STATUS are 0 after ``rst_n``.
CLOCK_SELECT is 0 after a power-on reset, when ``rst_n`` and ``presetn``
are asserted together, and neither reset alone changes it.

Requests that meet
------------------

+----------------------------------------+--------------------------------------------------+
| requests in one cycle                  | outcome                                          |
+========================================+==================================================+
| a counter clear and an event that the  | the clear acts first, then the event counts,     |
| counter counts                         | so the counter reads 1                           |
+----------------------------------------+--------------------------------------------------+
| a log clear and a status-3 release     | the clear acts first, then the release is        |
|                                        | captured, so the log is valid with that codeword |
+----------------------------------------+--------------------------------------------------+
| a drop-count clear and a dropped read  | DROP_COUNT reads 1 and overflow is set           |
+----------------------------------------+--------------------------------------------------+
| an initial credit and a release credit | both are owed; ``sch_credit`` returns one a      |
|                                        | cycle, so neither is lost                        |
+----------------------------------------+--------------------------------------------------+
| a credit grant and a read at the       | the read is judged against the credits held      |
| ingress                                | before the grant                                 |
+----------------------------------------+--------------------------------------------------+
| a re-read push and a pop               | both are taken, the queue keeps its order and    |
|                                        | its count is unchanged                           |
+----------------------------------------+--------------------------------------------------+
| a status-3 release with queued and     | release waits until the queue has room, and the  |
| reserved re-reads at four              | codewords behind it wait too                     |
+----------------------------------------+--------------------------------------------------+
| a core-domain APB access and ``rst_n`` | an access that starts while the core half is in  |
|                                        | reset completes at once with ``apb_pslverr``; an |
|                                        | access already waiting completes normally if the |
|                                        | core had answered, otherwise with                |
|                                        | ``apb_pslverr``; a write that ends in            |
|                                        | ``apb_pslverr`` may or may not have been         |
|                                        | performed                                        |
+----------------------------------------+--------------------------------------------------+
| a core-domain APB access and           | the transfer is dropped (the master is in reset  |
| ``presetn``                            | too); a write already carried to the core may    |
|                                        | still land, exactly once, with pclk running or   |
|                                        | stopped                                          |
+----------------------------------------+--------------------------------------------------+
| a CLOCK_SELECT write and ``presetn``   | the select takes effect in the write's setup     |
|                                        | phase and stands if ``presetn`` cuts the         |
|                                        | transfer after it                                |
+----------------------------------------+--------------------------------------------------+
| a CLOCK_SELECT write while a switch    | the switch in progress completes, and the new    |
| is in progress                         | select is served by a further switch             |
+----------------------------------------+--------------------------------------------------+
| a clk_core APB access and a switch of  | the access completes on whichever source runs;   |
| clock source                           | the order is free                                |
+----------------------------------------+--------------------------------------------------+

Resets at the ports
-------------------

While ``rst_n`` is asserted: ``rel_valid``, ``sch_credit`` and
``sch_reread_valid`` are low from the first clk_core edge after assertion,
reads are discarded, and core-domain APB accesses fail with
``apb_pslverr``. The first read that can be accepted after the reset ends
is the one presented in the cycle after the first credit. While
``presetn`` is asserted, ``apb_pready`` and ``apb_pslverr`` are low and
pclk-domain registers other than CLOCK_SELECT return to their reset values
from the first pclk edge after assertion. pclk may stop while ``presetn``
is asserted. The pclk-domain registers and the APB outputs then keep their
values until pclk starts again, and the first two pclk edges apply the
reset. An access may start in the first pclk cycle after ``presetn`` ends
(after pclk starts again, when it was stopped), but core-domain registers
answer ``apb_pslverr`` without performing the access until the bridge's
synchronizers have seen the reset end: four to six pclk cycles after
``presetn`` (counted from the restart when pclk was stopped) and two to
three after the core domain leaves reset, which is on the second clk_core
edge after ``rst_n`` ends. While clk_core is stopped the core domain stays
in reset, so after a power-on with clk_hbm stopped every core-domain
access completes at once with ``apb_pslverr`` and CLOCK_STATUS[3] reads 1
until clk_soc is selected and runs. In releases 1.x and 2.0 pclk must run for at least
three cycles while ``rst_n`` alone is asserted and during the power-on
reset. In releases 2.1 and later pclk may stop during any reset: an access that
``rst_n`` alone cuts off with pclk stopped (its request sent, its
completion not yet seen in pclk) is not performed after the reset and
completes with ``apb_pslverr`` once pclk runs, and after a power-on reset
with pclk stopped clk_core runs from clk_hbm and the registers read their
reset values on the first access. An access that starts while ``presetn`` or
the power-on reset is asserted waits until both have ended. Minimum reset
lengths are 200 ns for ``rst_n`` and for power-on, and 50 ns for
``presetn``. ``rst_n`` must also stay asserted until every read issued
before it has returned (at most 150 ns), and it must clear the scheduler's
credits and the controller's outstanding reads.
