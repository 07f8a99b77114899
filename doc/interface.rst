Exshaw-NLF interface
====================

Exshaw-NLF has three data interfaces: a load port on the west edge through
which the host's DMA fills the memories, an edge port on the east edge that
feeds the message-passing engine, and a register port on the north edge for
control. This document gives what is seen at the pins and in the registers,
precisely enough to verify the block from. Formats and the order of the edges
are in the specification.

Ports
-----

=====================  ===  ========  =======  ==========================================
Port                   Dir  Width     Clock    Meaning
=====================  ===  ========  =======  ==========================================
clk                    in   1                  Core clock, 941 ps
rst_n                  in   1         (async)  Core reset, active low
reg_clk                in   1                  Register-port clock, 4 ns
reg_rst_n              in   1         (async)  Register-port reset, active low
load_i_valid           in   1         clk      Load beat valid
load_i_data            in   64        clk      Load beat
load_o_ready           out  1         clk      Load port ready
edge_o_valid           out  1         clk      Edge record valid
edge_o_data            out  245       clk      Edge record
edge_i_ready           in   1         clk      Engine ready
reg_i_req              in   1         reg_clk  Register request
reg_i_write            in   1         reg_clk  1 for a write, 0 for a read
reg_i_addr             in   8         reg_clk  Register address
reg_i_wdata            in   32        reg_clk  Write data
reg_o_ack              out  1         reg_clk  Acknowledge
reg_o_rdata            out  32        reg_clk  Read data, valid while reg_o_ack is 1
scan_en                in   1                  Scan shift enable, 0 in operation
scan_mode              in   1                  Scan mode, 0 in operation
scan_in                in   8                  Scan chain inputs
scan_out               out  8                  Scan chain outputs
=====================  ===  ========  =======  ==========================================

Every input except edge_i_ready is sampled by a register next to its pin,
and every output comes from a register. edge_i_ready steers the edge port's
output register directly, and reg_i_req, which is sampled as well, also
qualifies the acknowledge that reaches reg_o_ack. Chain 7 is the reg_clk chain, chains
0 to 6 are on clk. In the RTL the scan outputs are 0, and the chains are
stitched during implementation.

Valid/ready ports
-----------------

On the load and edge ports a beat is transferred at each rising edge of clk
at which valid and ready are both 1. The sender keeps valid and the data
unchanged until the transfer. The receiver may raise and lower ready in any
cycle. On the edge port the block follows the sender's rule, and the engine
may hold edge_i_ready low for any time. Edges leave in the order of the
specification, at most one a cycle.

The load port is ready when no run is active and the core is out of reset.
It falls one edge before a core reset takes effect (see Resets). Every beat
transferred is written, except the beats of an interpolation-table row that
a core reset leaves incomplete, and the run that follows reads the memories
only after the last beat transferred before it has been written.

Register port
-------------

An access is a 4-phase handshake on reg_clk:

1. The host raises reg_i_req with reg_i_write, reg_i_addr and reg_i_wdata,
   and holds all four until it sees reg_o_ack.
2. The block performs the access once, and raises reg_o_ack. For a read,
   reg_o_rdata is valid from the edge at which reg_o_ack rises until it falls.
3. The host lowers reg_i_req.
4. The block lowers reg_o_ack. The host raises the next request only after it
   has seen reg_o_ack low.

An access takes about 6 reg_clk cycles at the rated clocks from request to
acknowledge, since the request and the acknowledge each cross a two-flop
synchronizer.

Registers
---------

Addresses are word addresses. Unlisted addresses read 0 and ignore writes,
and bits outside the listed fields read 0.
The parameter registers (0x03 to 0x0A) ignore writes while a run is active,
and read back the values in use.

=======  ===========  ====  ============  ==========================================
Address  Name         Type  Reset         Fields
=======  ===========  ====  ============  ==========================================
0x00     ID           RO    0x4E4C4601    Block identifier
0x01     CONTROL      WO    0             Bit 0 START: writing 1 requests a run.
                                          Reads 0
0x02     STATUS       RO    0             Bit 0 BUSY (a run is active), bit 1 DONE
                                          (the last run finished), bit 2 REFUSED
                                          (the last start was refused), bits 12:8
                                          the refusal causes below
0x03     GRID         RW    0             Bits 5:0 NX, 13:8 NY, 21:16 NZ
0x04     ATOMS        RW    0             Bits 10:0 atom count
0x05     BOX_X        RW    0             Bits 15:0 box length on x, Q6.10
0x06     BOX_Y        RW    0             Bits 15:0 box length on y, Q6.10
0x07     BOX_Z        RW    0             Bits 15:0 box length on z, Q6.10
0x08     CUTOFF_SQ    RW    0             Bits 31:0 r_c squared, 2^-20 A^2 units
0x09     SEG_SHIFT    RW    0             Bits 4:0 segment shift
0x0A     LOAD_TARGET  RW    0             Bits 1:0 memory, bits 25:16 address
                                          (reads the current address)
0x0B     ISSUED       RO    0             Groups issued in the last or current run
0x0C     ACTIVE       RO    0             Cycles from the first issued group to the
                                          last, both included
0x0D     EDGES        RO    0             Edges transferred in the last or current
                                          run
=======  ===========  ====  ============  ==========================================

Refusal causes in STATUS, one bit each, all that apply are set:

===  ==================================================
Bit  Cause
===  ==================================================
8    NX, NY or NZ below 3
9    NX x NY x NZ above 512
10   ATOMS above 1,024
11   CUTOFF_SQ of 2^28 or more
12   SEG_SHIFT outside 16 to 22, or CUTOFF_SQ of
     64 x 2^SEG_SHIFT or more
===  ==================================================

Because SEG_SHIFT is at most 22, a CUTOFF_SQ of 2^28 or more always sets
bit 12 as well as bit 11.

A start that passes the checks clears DONE, REFUSED, the causes and the three
counters, and sets BUSY. A refused start sets REFUSED, replaces the causes
with its own, clears DONE and starts nothing. When the run ends, BUSY falls and DONE rises. ISSUED
counts the groups with at least one unmasked lane, not the masked center
reads. During a run ACTIVE reads the cycles from the first issued group to
the latest one, and it stays 0 in a run that issues no group. The sustained-workload figure is issue_pct = 100 x ISSUED / ACTIVE.

A read takes a register's value at the clk edge at which the core performs
the access. EDGES sees the port through two registers before its counter,
so a read at edge n counts the transfers up to edge n - 3, and it lags the
port by exactly three clk cycles.

Loading the memories
--------------------

LOAD_TARGET selects the memory and the first address. Each transferred beat
is written there and the address advances by one, wrapping at the top of the
memory. Reading LOAD_TARGET returns the memory and the next address. Address
bits above the memory's width are ignored and read as 0. Memory 3 keeps a
10-bit address that advances the same way.

======  ===================  ===========  ==========================================
Memory  Target               Address      Beat
======  ===================  ===========  ==========================================
0       Position banks       Atom index   One atom record, written to bank a mod 4,
                             (10 bits)    row a / 4
1       Cell table           Row          Bits 31:0 are the row; bits 63:32 are
                             (8 bits)     ignored
2       Interpolation table  Segment      Four beats a row, low 64 bits first. The
                             (6 bits)     row is written after the fourth
3       none                              Beats are accepted and dropped
======  ===================  ===========  ==========================================

For the interpolation table the address advances after each fourth beat, and
writing LOAD_TARGET starts a new row at its first beat. A start leaves a
partly loaded row as it is, and the beats after the run complete it.

Requests that meet
------------------

=============================================  =====================================
Case                                           Outcome
=============================================  =====================================
Parameter write (0x03 to 0x0A) during a run     Ignored, acknowledged as usual
Register read during a run                     Returns the value at the access,
                                               EDGES with its lag; counters count
                                               on
Core reset at the edge a counter moves         The reset wins and the counter reads 0
Passing start at the edge EDGES moves          Not possible: a start is taken only
                                               while no run is active, and BUSY falls
                                               no earlier than the last count of a run
Transfer at the end of a run                   Counted by the edge at which DONE
                                               rises, so a read after one that shows
                                               DONE returns the final count
Start during a run                             Ignored; BUSY stays 1
Load beat during a run                         Not possible: load_o_ready is 0
Start and a load beat in one cycle             The beat is written before the run
                                               reads any memory
Load beat and a write to LOAD_TARGET in one     The beat goes to the old target and
cycle                                          address; the written value then holds
=============================================  =====================================

Resets
------

rst_n must be held low for at least 4 clk cycles, and reg_rst_n for at least
4 cycles of each clock, with the clocks running. reg_rst_n needs the clk
cycles because it also resets the core's half of the register handshake,
through a synchronizer on clk. Both edges of each reset are synchronized
inside the block, and the SRAM contents are kept through either reset.

The edges below are counted from the first rising edge of the pin's clock
after the pin changes, which is edge 1. A change too close to edge 1 to meet
the synchronizer's setup time may be seen one edge later, which moves every
figure by one.

==========================  ==============================================
Core reset (clk edges)      At the ports
==========================  ==============================================
rst_n falls, edge 3         load_o_ready is 0 in the value that edge 3 sets,
                            so edge 3 is the last at which a beat can be
                            transferred
rst_n falls, edge 4         The logic is reset. edge_o_valid is 0 in the
                            value that edge 4 sets
rst_n rises, edges 1 to 3   The logic is still held in reset, and both
                            ports are 0 in the values these edges set
rst_n rises, edge 4         load_o_ready is 1 in the value that edge 4
                            sets when no run is active
==========================  ==============================================

A register-port reset acts on the reg_clk half of the port from edge 3
after reg_rst_n falls to edge 2 after it rises. reg_o_ack is 0 in the value
that edge 3 after the fall sets, and a request can be taken again at edge 3
after the rise. The reset reaches the core's half of the handshake two to
three clk cycles after it acts.

Core reset (rst_n alone):

- any run stops, edge_o_valid and load_o_ready fall and stay low until the
  reset ends, and records in flight are lost;
- parameters, LOAD_TARGET, status and counters return to their reset values;
- every beat transferred up to edge 3 is written, during the reset if need
  be, except those of an interpolation-table row left incomplete, so the
  host resumes a load by writing LOAD_TARGET;
- a register access that the core has already acknowledged completes
  normally; one that it has not begun waits, without acknowledge, until the
  core is out of reset, and is then performed once. An access that the core
  has performed but not yet acknowledged is not performed again. A read that
  completes this way returns the value from before the reset, and a write is
  cleared with the other registers.

Register-port reset (reg_rst_n alone):

- reg_o_ack falls and the request in progress is dropped;
- a write that the core performed before the reset stays done, and one that
  it had not begun is performed only if the host still holds it when the
  reset ends (see below);
- the core can still perform a request that was up when reg_rst_n fell,
  once, until the reset reaches its half of the handshake. Such an access can
  complete without reg_o_ack, so the host reads the register back when the
  outcome matters. A dropped START is the exception: a run that it began may
  already be over, and with the memories and parameters unchanged no
  register tells it from the last run, so the host learns it from the edges
  that the engine received;
- a request that is still up when the reset ends is taken as a new request
  if it had not been acknowledged, and ignored until it falls if it had;
- a request raised while reg_rst_n is low, also just after the host lowered
  a dropped request, waits for the end of the reset and is then performed
  once;
- the core finishes its half of the handshake and returns to idle, and the
  core's registers, runs and the load and edge ports go on unchanged.

In the first cycle after a reset ends each port accepts a new transfer or
request.
