register_port_audit: the register port crossing after the command capture fix
=============================================================================

The register adapter of commit 04275da takes the command fields with the
request. This trial looked for the other ways in which the register port
could perform a command twice, perform one that no request carried, or
return another access's acknowledge. It simulated the adapter, the register
file, the core reset and the synchronizers alone in Icarus
(``runs/register_port_audit/``, RTL of commit 04275da), and read every other
path in ``rtl/`` that carries a flag with data. No gate-level netlist was
simulated, and metastability was emulated as a synchronizer that resolves one
cycle late (``+meta=1``). The benches are trial code kept with this record. They
repeat the top level's wiring of the adapter and the register file, and
neither the project's bench nor CI runs them.

The random bench ``xreg_tb.sv`` runs 3,000 to 4,000 accesses against a model
of the registers, with register resets, core resets or both at their minimum
lengths and longer, and flags an access performed twice without a reset, a
command with no request, read data that disagrees with the model, and a
hang. At the rated clocks (``clk_core`` at 888.89 ps, ``clk_reg`` from 5 ns
to 6.4 ns, so 5.6 to 7.2 ``clk_core`` periods) no seed failed, also with
late-resolving synchronizers and with both resets (``rated_new_meta.txt``,
``rated_new_meta_both.txt``, 16 seeds at each of five periods).

Findings
--------

.. list-table::
   :header-rows: 1

   * - case
     - what fails
     - run
     - what the block's documents now say
   * - a master holds ``reg_req`` 8 or 9 ``clk_reg`` cycles after
       ``reg_ack`` and a register reset ends in that time
     - the adapter takes the held request again, the core performs it a
       second time, and the master takes its late acknowledge for its next
       access
     - ``directed_tb.sv`` ``+scenario=1 +offset=100 +hold=9``; the adapter of
       commit 5ca5416 fails in the same way
     - lower ``reg_req`` within 3 ``clk_reg`` cycles after ``reg_ack``
       (Iksano-ROI interface, section Register port)
   * - a register reset at clock ratios near 1
     - acknowledges out of step: a write performed after its acknowledge, an
       acknowledge with stale data for a request the core never performed
     - ``sweep_fine.sh``: with register resets alone, every ratio up to 1.4
       failed and 1.6 to 4.0 passed (``fine_new_reg_noabandon.txt``, equal
       to ``fine_old_reg_noabandon.txt`` for the old adapter); with
       late-resolving synchronizers failures reached ratio 2.2 at 800 ps
       (``fine_new_meta.txt``), and none from 2.4 to 4.0
     - ``clk_core`` at least three times as fast as ``clk_reg`` (Iksano-ROI
       integration notes, section Clocks and resets)
   * - ``rst_reg_n`` falls 7.6 to 20 ns after a request at 200 MHz, and the
       master starts another access at once and takes any ``reg_ack``
     - ``reg_ack`` rises for the first request within the reset
       synchronizer's 3 cycles, and the master takes it for the second
     - ``directed_tb.sv`` ``+scenario=3 +offset=7600``; same on commit 5ca5416
     - ignore ``reg_ack`` while ``rst_reg_n`` is low
   * - ``reg_req`` unknown when the adapter leaves reset, in four-state
       simulation only
     - the request flag and the hold flag feed each other and stay unknown
       until ``reg_req`` has been low for about 3 edges
     - ``powerup_tb.sv`` ``+hold=2``; with ``reg_req`` driven, no unknown at
       20 reset phases and 5 clock pairs
     - nothing; listed as a weakness of four-state simulation
   * - the four-state reset check
     - it expected ``ID`` 0x524F4901 and failed 13 of 15 runs on the RTL of
       revision 2
     - ``make reset-x`` at commit 2cddc36
     - fixed in the check by commit 69e822b

The original case of the command capture (the master drops ``reg_req`` and
drives another write during the reset) passed at every reset offset at clock
ratios 1 to 5.6 (``+scenario=4``), where the adapter of commit 5ca5416 failed
at every offset within one ``clk_reg`` period of the request.

The first two cases come from the adapter starting a request without waiting
for its synchronized acknowledge to fall. Waiting for it would remove the
second one, but it was not tried, because the documents' limits cover the
rated clocks and the RTL of release 1.4 is frozen.
