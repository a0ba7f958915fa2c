// ts_error is held in a register without reset, so it stays unknown after every reset
module baguala_fec #(
  parameter int ACS_UNITS = 16
) (
  input  logic        clk_demod,
  input  logic        demod_rst_n,
  input  logic [31:0] sb_data,
  input  logic        sb_valid,
  input  logic        sb_cif_start,
  input  logic [9:0]  sb_cu_index,
  input  logic        clk_fec,
  input  logic        fec_rst_n,
  output logic [7:0]  msc_data,
  output logic        msc_valid,
  output logic [1:0]  msc_tag,
  input  logic        msc_ready,
  output logic [7:0]  ts_data,
  output logic        ts_valid,
  output logic        ts_start,
  output logic        ts_error,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  input  logic        ring_strobe,
  output logic        ring_out,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  always_ff @(posedge clk_fec or negedge fec_rst_n) begin
    if (!fec_rst_n) begin
      msc_valid <= 1'b0;
      ts_valid <= 1'b0;
      ts_start <= 1'b0;
    end else begin
      msc_valid <= 1'b0;
      ts_valid <= 1'b0;
      ts_start <= 1'b0;
    end
  end

  always_ff @(posedge clk_fec) begin
    if (ts_valid) begin
      ts_error <= sb_valid;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out <= 1'b0;
    end else if (!ring_strobe) begin
      ring_out <= ring_in;
    end
  end

  assign msc_data = '0;
  assign msc_tag = '0;
  assign ts_data = '0;
  assign scan_out = '0;

endmodule
