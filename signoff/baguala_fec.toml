include = "signoff/baguala_fec.limits.toml"
design = "design.json"

[files]
synth = "build/baguala_fec/1_synth.v"
odb = "build/baguala_fec/6_final.odb"
gds = "build/baguala_fec/6_final.gds"

# hand-off views kept in views/ by make views-commit
[[rebuilt]]
committed = "views/baguala_fec.lef"
built = "build/baguala_fec/views/baguala_fec.lef"

[[rebuilt]]
committed = "views/baguala_fec_*.lib"
built = "build/baguala_fec/views/baguala_fec_*.lib"

# clock network power recovery of release 1.3, on the workload run at the typical corner
[[goal]]
figure = "power_mw"
max = 19.5

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

# In mission mode the scan ports are timed at the share of the period that the functional ports have, so that
# the chains' end flops stay constrained in both modes.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after placement, so scan_out loses its tie to the chains"

[[crossing]]
scheme = "synchroniser"
from = ["u_sb_fifo.u_write_sync.d[*]_reg", "u_sb_fifo.read_gray[*]_reg", "u_sb_fifo.read_bin[4]_reg"]
reason = "FIFO pointers in Gray code, registered and changing one bit per word, each read through a two-stage synchronizer (synthesis keeps the top read bit as read_bin[4], equal to read_gray[4])"

[[crossing]]
scheme = "synchroniser"
from = ["u_sb_fifo.overflow_demod_reg", "u_rst_demod.held_reg", "u_rst_fec.held_reg"]
reason = "single-bit levels (the sticky overflow flag and each side's synchronized reset state) read through a two-stage synchronizer, and the minimum reset length keeps a reset state long enough to be seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.u_sync_xfer_req.d_reg", "u_cfg_sync.xfer_ack_reg", "reload_req", "stat_req_reg", "stat_ack_reg"]
reason = "request, acknowledge and reload levels of the four-phase table and status handshakes, each from a register into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_rst_ring.held_reg", "u_rst_ring.meta_reg"]
reason = "ring reset port, asserted asynchronously and released through its own reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["fec_rst_n"]
to = ["u_rst_fec.held_reg", "u_rst_fec.meta_reg", "u_rst_fifo_rd.held_reg", "u_rst_fifo_rd.meta_reg", "u_rst_fifo_wr.held_reg", "u_rst_fifo_wr.meta_reg"]
reason = "decoder reset port, released through its own reset synchronizer, and together with demod_rst_n through the FIFO pointer reset synchronizers of both sides"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["demod_rst_n"]
to = ["u_rst_demod.held_reg", "u_rst_demod.meta_reg", "u_rst_fifo_rd.held_reg", "u_rst_fifo_rd.meta_reg", "u_rst_fifo_wr.held_reg", "u_rst_fifo_wr.meta_reg"]
reason = "demodulator reset port, released through its own reset synchronizer, and together with fec_rst_n through the FIFO pointer reset synchronizers of both sides"

[[crossing]]
scheme = "qualified"
from = ["u_sb_fifo.g_entry[*].word[*]_reg"]
to = ["u_cu_filter.in_cif_start_reg", "u_cu_filter.in_data[*]_reg", "u_cu_filter.in_index[*]_reg"]
reason = "FIFO entries, taken by cu_filter only while the synchronized write pointer shows them written, and never rewritten then, not even in a reset of the write side alone"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.xfer_table[*]_reg"]
to = ["u_cfg_sync.stage[*]_reg"]
reason = "subchannel table, held by the ring side until acknowledged and staged on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["stat_data[*]_reg"]
to = ["u_ring_regs.readback[*]_reg"]
reason = "status snapshot, held from the acknowledge until the ring side raises its next request, and copied on the synchronized acknowledge"
