include = "signoff/tcr.limits.toml"
design = "design.json"
# 45,000 cells and a 4.6 mm2 die: every tool's time-out is taken three times.
patience = 3

# clk_reg is clk_core divided by two outside the block with aligned edges, so paths between them are timed.
related_clocks = [["clk_core", "clk_reg"]]

# The locked planned size is twice the requirements' estimate of about 35,000 cells. This
# bar holds the synthesized netlist to 1.5 times the estimate (0.75 x 70,000 = 52,500).
[limits]
size_ratio = 0.75

[files]
synth = "build/tcr/1_synth.v"
odb = "build/tcr/6_final.odb"
gds = "build/tcr/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# The flow's run-time LEF copies add an antenna gate area to every SRAM input pin, which the
# kit views leave out, so the router protects those nets.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/tcr/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/tcr/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["u_symbuf.u_sb0.u_macro/addr0", "u_symbuf.u_sb0.u_macro/addr1", "u_symbuf.u_sb0.u_macro/wmask0",
        "u_symbuf.u_sb1.u_macro/addr0", "u_symbuf.u_sb1.u_macro/addr1", "u_symbuf.u_sb1.u_macro/wmask0",
        "u_dec.u_pb0.u_macro/addr0", "u_dec.u_pb0.u_macro/addr1", "u_dec.u_pb0.u_macro/wmask0",
        "u_dec.u_pb1.u_macro/addr0", "u_dec.u_pb1.u_macro/addr1", "u_dec.u_pb1.u_macro/wmask0",
        "u_dec.u_pb2.u_macro/addr0", "u_dec.u_pb2.u_macro/addr1", "u_dec.u_pb2.u_macro/wmask0",
        "u_dec.u_pb3.u_macro/addr0", "u_dec.u_pb3.u_macro/addr1", "u_dec.u_pb3.u_macro/wmask0",
        "u_dec.u_cb0.u_macro/addr0", "u_dec.u_cb0.u_macro/addr1", "u_dec.u_cb0.u_macro/wmask0",
        "u_dec.u_cb1.u_macro/addr0", "u_dec.u_cb1.u_macro/addr1", "u_dec.u_cb1.u_macro/wmask0"]
reason = "the kit view limits address and mask pins to 0.04 ns, which no cell reaches; each pin is driven by its own register beside the macro and held to the SDC's data limit"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*", "scan_en"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL has the chain ports only, and its scan enable reaches the clock gates alone until the flow wires it to every scan flop"

# PORTS THE SPECIFICATION'S TABLE LEAVES OUT
[[timing.port]]
name = "clk_*"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "*_rst_n"
input_ns = [0.0, 0.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "test_mode"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_4"

# Scan chain pins are idle in functional mode and timed at 4 ns against their chain's clock.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# SHIFT MODE
# The functional pins are held by the tester during shift and keep their functional budgets.
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 25.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "irq_*"
modes = ["shift"]
output_ns = [0.0, 11.0]
load_ff = 10

[[timing.port]]
name = "m_axis_tready"
modes = ["shift"]
input_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 6.0]
load_ff = 10

# The main bench holds twelve runs, so these run here: the stream whose code changes at every
# codeword from the start, and the two plain n = 256 streams (Eb/N0 5 dB with a timing offset,
# and a carrier offset with a phase step), which catch no mutant of either draw that the main
# bench misses.
[[extra_bench]]
top = "tcr_tb"
files = ["tb/tcr_tb.sv"]
plusargs = ["+test=stream +case=codechg", "+test=stream +case=n256", "+test=stream +case=carrier"]

# The port bench's directed runs: the first codeword after acquisition at 180 degrees, a sample
# reset in mid-codeword, a carrier phase step between the first two pilots, carrier offsets near
# the edge of the loop's range, the core clocks stopped at the first detection, and the FIFO
# overflowing with the core clocks stopped.
[[extra_bench]]
top = "tb_ports"
files = ["tests/ports/tb_ports.sv"]
plusargs = ["+test=first +case=tests/cases/ports/first_n128", "+test=first +case=tests/cases/ports/first_n256",
            "+test=first +case=tests/cases/ports/first_n512",
            "+test=sample_reset +case=tests/cases/ports/sample_reset_n128 +reset_codeword=4",
            "+test=sample_reset +case=tests/cases/ports/sample_reset_n256 +reset_codeword=4",
            "+test=sample_reset +case=tests/cases/ports/sample_reset_loss10 +reset_codeword=4",
            "+test=step +case=tests/cases/ports/step180_n256 +decode_from=5",
            "+test=step +case=tests/cases/ports/step169_n128 +decode_from=5",
            "+test=edge +case=tests/cases/ports/edge_step177_n256 +decode_from=8",
            "+test=edge +case=tests/cases/ports/edge_step175_n512 +decode_from=8",
            "+test=edge +case=tests/cases/ports/edge_step170_n128 +decode_from=8",
            "+test=edge +case=tests/cases/ports/edge_n128 +decode_from=22",
            "+test=pause +case=tests/cases/ports/first_n128 +pause_offset=60 +pause_length=8",
            "+test=overflow +case=tests/cases/ports/first_n128 +presented=24"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "Asserted asynchronously and released through two flops in the core domain and on both sides of the sample FIFO. The core's synchronous clear, the FIFO's read-side clear and the CORE_RESET status bit take the pin through two-flop synchronizers of their own. Test mode bypasses the chains. Its asynchronous assertion also reaches registers that it does not reset: the FIFO entries' clock gates, whose entries are forgotten with the pointers; the FIFO's sample_i and sample_q, which the loop takes only with sample_valid, itself reset, and which the next read reloads; the drop decision, which passes u_fifo.u_drop_sync before it enables the drop counter and its Gray copy; and the core registers that cross to clk_reg, which the core's synchronous clear resets. Each of those takes a reset-cleared value through one resolving flop before any register of the register domain sees it. lock_change and the sequencer's drop pass u_loop.lock_step and u_seq.drop_held, reset with their sources, so the reset can lower them but not raise them, and then u_loop.event_first and u_seq.drop_first. frame_done can only be lowered by the reset and passes u_packer.frame_first; the failed flag is built from frame_first and u_packer.decoded_seen, a copy of DECODED taken at the same edge, so FRAME_COUNT.SENT and SAMPLE_DROPS.FAILED take one decision. reest_phase_valid passes u_seq.phase_taken, and the phase is copied beside it from the re-estimator's unreset angle register. The carrier frequency passes u_loop.frequency_first and frequency_second and is taken only while u_loop.running, a sample of the reset one edge later, shows the core running, so a mixed word never reaches PHASE.FREQUENCY. u_loop.locked, u_seq.busy and u_packer.pending are single status bits read only through STATUS, each resolving its value a full core cycle before the next clk_reg edge, and during the first cycles of a reset either value is a correct reading. The remaining unreset core registers hold data (loop histories and derotated symbols, LLR and decoder pipelines, re-estimator datapath, descriptors and status words, SRAM pin and capture registers, the frame store and the stream data): a reset can load them with a mixed word, and an SRAM pin register can write one into a macro, but no such word is used after the reset, since every valid flag, state, pointer and slot flag that selects them is reset and every buffer is written again before it is read."

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "Asserted asynchronously and released through two flops in the register domain, with a second two-flop chain for the synchronous clear. Test mode bypasses both. Its asynchronous assertion clears the write and read handshakes, which reach two registers that it does not reset. The configuration registers and the RESYNC command are enabled by u_regs.write_open, a copy of the write handshake cleared on a clk_reg edge, which resolves the reset once, so every field of a write takes the same decision and the core, which reads them, sees them change only at clk_reg edges. s_axil_rdata is loaded on the read handshake and can take a mixed word as the reset falls, but s_axil_rvalid falls with it, and the next read loads s_axil_rdata again before s_axil_rvalid rises."

[[crossing]]
scheme = "reset"
from = ["sample_rst_n"]
modes = ["func"]
reason = "Asserted asynchronously and released through two flops for the FIFO's write side and drop counter and, as a synchronous clear, for its read side. Test mode bypasses the chains and clears the read side at once. Its asynchronous assertion reaches no register that it does not reset other than the FIFO entries' clock gates, whose entries are forgotten with the pointers. The read side, whose sample_valid and samples feed the loop's unreset registers, changes only at clk_core edges."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n", "sample_rst_n"]
modes = ["shift"]
reason = "In scan test the reset pins bypass their synchronizers and reach the flops directly, and the tester holds them still during shift."

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray"]
to = ["u_fifo.u_write_gray_sync.meta"]
reason = "Gray write pointer of the sample FIFO, one bit changing per write, into two flops in the core domain."

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray"]
to = ["u_fifo.u_read_gray_sync.meta"]
reason = "Gray read pointer of the sample FIFO, one bit changing per read, into two flops in the sample domain."

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.drop_count*"]
to = ["u_regs.u_drop_count_sync.meta"]
reason = "Gray count of dropped samples, one bit changing at most once a sample cycle, into two flops in the register domain. Synthesis merges its top bit with that of the binary count, hence the wildcard."

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_drop_sync.q_reg"]
to = ["u_fifo.u_drop_seen_sync.meta"]
reason = "The sample FIFO's drop flag, a registered level held for a whole clk_sample cycle (five core cycles) for each dropped sample, into two flops in the core domain, where it restarts the loop."

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entry"]
to = ["u_fifo.sample_i[*]_reg", "u_fifo.sample_q[*]_reg"]
reason = "Each FIFO entry is written on the sample edge that moves the write pointer past it. The output register's clock gate opens only on a read, which waits for that pointer to pass the two synchronizer flops and one more core register, so the entry has settled for at least two core cycles before it is captured."

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "The register file answers OKAY (0) or SLVERR (2) only, so bit 0 of each response is always 0."

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "Registers are 32-bit words at word addresses, so the two byte-address bits are not decoded."

[[allow]]
what = "unread_input"
names = ["smp_data[0]", "smp_data[12]"]
reason = "The loop takes each 12-bit sample with its LSB dropped (11 x 8 multiplier), as the loop notes specify."
