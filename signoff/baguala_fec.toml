include = "signoff/baguala_fec.limits.toml"
design = "design.json"

[files]
synth = "build/baguala_fec/1_synth.v"
odb = "build/baguala_fec/6_final.odb"
gds = "build/baguala_fec/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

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
reason = "FIFO pointers in Gray code, one bit changing for each word, read through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_sb_fifo.overflow_demod_reg"]
reason = "sticky overflow level, held until a reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.u_sync_xfer_req.d_reg", "u_cfg_sync.xfer_ack_reg", "stat_req_reg", "stat_ack_reg", "reload_req"]
reason = "request and acknowledge levels of the four-phase table and status handshakes"

[[crossing]]
scheme = "reset"
from = ["u_rst_demod.held_reg", "u_rst_fec.held_reg"]
reason = "each side's synchronized reset state, taken into the other side's FIFO logic through a synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_rst_ring.held_reg", "u_rst_ring.meta_reg"]
reason = "ring reset port, released through its own reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["fec_rst_n"]
to = ["u_rst_fec.held_reg", "u_rst_fec.meta_reg", "u_rst_fifo_rd.held_reg", "u_rst_fifo_rd.meta_reg", "u_rst_fifo_wr.held_reg", "u_rst_fifo_wr.meta_reg"]
reason = "decoder reset port, released through its own reset synchronizer and those of both FIFO sides"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["demod_rst_n"]
to = ["u_rst_demod.held_reg", "u_rst_demod.meta_reg", "u_rst_fifo_rd.held_reg", "u_rst_fifo_rd.meta_reg", "u_rst_fifo_wr.held_reg", "u_rst_fifo_wr.meta_reg"]
reason = "demodulator reset port, released through its own reset synchronizer and those of both FIFO sides"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["ring_rst_n", "fec_rst_n", "demod_rst_n"]
reason = "test_mode passes the reset ports past their synchronizers while the chains shift, and they are held inactive then"

[[crossing]]
scheme = "qualified"
from = ["u_sb_fifo.g_entry[*].word[*]_reg"]
to = ["u_cu_filter.in_cif_start_reg", "u_cu_filter.in_data[*]_reg", "u_cu_filter.in_index[*]_reg"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.xfer_table[*]_reg"]
to = ["u_cfg_sync.stage[*]_reg"]
reason = "subchannel table, held by the ring side until acknowledged and copied on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["stat_data[*]_reg"]
to = ["u_ring_regs.readback[*]_reg"]
reason = "status snapshot, held until the request drops and copied on the synchronized acknowledge"
