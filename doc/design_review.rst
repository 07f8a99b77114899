Exshaw-NLF plan review
======================

The plan was reviewed against the requirements before design work began.
Each fault below was shown with a concrete case. The table keeps the case,
its severity, the fix now in the specification, and the test or run that
covers it. Later findings that changed the plan are added at the end.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The stall rises for cycle s. At edge s the banks sampled group G1 and
       the address register took G2, so at edge s+1 the banks read G2 while
       the read register is frozen. G1 is never tested and G2 is tested twice.
       The interpolation table does the same under a basis stall, and
       dropping chip enable gives an unknown output in the kit's model.
     - high
     - Each SRAM's address comes through a mux that the stall selects, from a
       register of the address it last sampled, with chip enable high, so the
       read repeats (``nlf_sram``).
     - Bench run ``backpressure`` (bursts of close pairs that fill the FIFO,
       random back-pressure, every edge compared); stall-loop path report
   * - R2
     - Cell 0 holds atoms 0 to 16. Center 16 has no home partner, so atom 17
       (the next center) is never read, and center 17 is tested against x_16.
       The same happens at every cell change and at the start of a run.
     - high
     - A center without a home partner is followed by a group at i + 1 with
       every lane masked, and a run starts with such a read. One cycle per
       non-empty cell.
     - Bench runs ``workload`` (27 cell changes) and ``edges`` (one-atom
       cells, an empty cell after a full one)
   * - R3
     - The engine lowers edge_i_ready for one cycle. Acting on a registered
       ready of 1, the block moves D1 onto the pins and D0 is lost, and D1 is
       then taken twice.
     - high
     - edge_i_ready drives the output register's load enable and the skid
       steering directly. Only the stall returned to the basis unit is
       registered.
     - Bench runs ``backpressure`` and ``longstall``; the edge_i_ready paths in
       every timing run
   * - R4
     - The core acknowledges a write of START, and rst_n falls before reg_clk
       samples the acknowledge. The reset clears the acknowledge while the
       request is still up, so the core performs the write again and starts a
       run on reset values.
     - high
     - The core's half of the handshake is reset by reg_rst_n synchronized to
       reg_clk and then to clk, never by rst_n.
     - Bench run ``reset_core`` (rst_n between the acknowledge and its
       sampling; the access must take effect once; an access in the first
       cycle after the reset)
   * - R5
     - With r_c just below 16 A, a pair 20 A apart on x saturates to 16,383
       units and survives. With r_c = 8 A and SEG_SHIFT = 20, a pair exactly
       8 A apart gives segment 64, which saturates to 63 with a zero fraction.
     - medium
     - A lane whose difference saturated rejects the pair. A start is refused
       unless CUTOFF_SQ < 2^28 and CUTOFF_SQ < 64 x 2^SEG_SHIFT.
     - Bench runs ``edges`` (largest legal cutoff with a pair beyond 16 A on
       one axis, a pair exactly at r_c) and ``refused``
   * - R6
     - East of the keep-out about 6,390 um2 are free. The FIFO, packer,
       output and table registers and the 16 multipliers would fill it to
       about 63% at synthesis while the west stays near 35%.
     - medium
     - The basis unit also takes the band north of the keep-out and the lanes
       the band south of it. Each region aims at about 55% at synthesis.
     - Utilization by region and the congestion map of the first placement,
       in the run records
   * - R7
     - A catch-all shift-mode entry of the limits gave reg_clk 28 ps of setup
       uncertainty instead of the specified 120 ps.
     - low
     - The limits hold a reg_clk entry for shift mode with 120 ps, ahead of
       the catch-all.
     - The sdc check of every sign-off run
   * - R8
     - The cells limit of 100,000 lets synthesis grow to 150,000 logic cells
       before the size check fails, twice the estimate.
     - not changed
     - The key is a ceiling against runaway synthesis. The planned size is
       held by the cell count at the first synthesis, the choice of LANES and
       the die-area goal at RTL freeze.
     - The first synthesis's cell count and LANES, in the run records
   * - R9
     - reg_rst_n falls 10 ps before a clk edge while a register write
       crosses. A reset synchronizer that asserts at once puts the edge inside
       the setup window of the core's synchronous-reset flops, so some reset
       and some do not, and a register can be written in part. rst_n does the
       same to edge_o_valid and load_o_ready, which the neighbors sample.
     - high
     - Both edges of every reset are synchronized by a plain two-flop
       synchronizer. The handshake reset is taken from the reset already
       synchronized to reg_clk. Each reset pin must stay low for at least 4
       cycles of its clock.
     - Timing of every reset flop in every run; bench runs ``reset_core``
       and ``reset_reg``
   * - R10
     - The walker issues its last group while the engine holds edge_i_ready
       low. If the run ended with the walker, load_o_ready would rise, and a
       new interpolation table written under the held table address would
       land in one row while pending edges still need the old table.
     - high
     - A run is active from the accepted start until the last edge is
       transferred with every stage empty. One flag drives load_o_ready, the
       status and the refusal of starts and parameter writes.
     - Bench runs ``longstall`` and ``registers``
