module vit_decoder #(
  parameter int ACS_UNITS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic step_valid,
  output logic step_ready,
  input  logic [15:0] step_soft,
  input  logic step_first,
  input  logic step_last,
  input  logic [1:0] step_subch,
  input  logic step_route,
  input  logic [1:0] step_gen,
  output logic bit_valid,
  output logic bit_value,
  output logic bit_first,
  output logic bit_last,
  output logic [1:0] bit_subch,
  output logic bit_route,
  output logic [1:0] bit_gen,
  output logic perf_step,
  output logic perf_busy
);

  localparam int PAIRS = ACS_UNITS / 2;
  localparam int CYCLES = 64 / ACS_UNITS;
  localparam int CYCLE_BITS = $clog2(CYCLES);

  // input stage, holds a step only while the ACS is busy or blocked
  logic        in_valid;
  logic [15:0] in_soft;
  logic        in_first;
  logic        in_last;
  logic [1:0]  in_subch;
  logic        in_route;
  logic [1:0]  in_gen;
  logic        in_load;
  logic        in_clk;

  assign step_ready = !in_valid;

  clock_gate u_in_gate (
    .clk        (clk),
    .enable     (in_load),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_soft <= step_soft;
    in_first <= step_first;
    in_last <= step_last;
    in_subch <= step_subch;
    in_route <= step_route;
    in_gen <= step_gen;
  end

  // next step, from the input stage or straight from the port
  logic        source_valid;
  logic [15:0] source_soft;
  logic        source_first;
  logic        source_last;
  logic [1:0]  source_subch;
  logic        source_route;
  logic [1:0]  source_gen;

  assign source_valid = in_valid || step_valid;
  assign source_soft = in_valid ? in_soft : step_soft;
  assign source_first = in_valid ? in_first : step_first;
  assign source_last = in_valid ? in_last : step_last;
  assign source_subch = in_valid ? in_subch : step_subch;
  assign source_route = in_valid ? in_route : step_route;
  assign source_gen = in_valid ? in_gen : step_gen;

  // undelivered steps of the open frame, 1 to 128
  logic       frame_open;
  logic       has_job;
  logic [7:0] pending;
  logic       opens_frame;
  logic [7:0] pending_next;
  logic       block_job;
  logic       final_job;

  // a step after the last one of a frame opens a new frame even without step_first
  assign opens_frame = source_first || !frame_open;
  assign pending_next = opens_frame ? 8'd1 : pending + 8'd1;
  assign block_job = (pending_next == 8'd128) && !source_last;
  assign final_job = source_last && (pending_next >= 8'd7);

  // ACS sequencing
  logic                  acs_active;
  logic [CYCLE_BITS-1:0] acs_cycle;
  logic                  acs_first;
  logic                  acs_last;
  logic                  step_block;
  logic                  step_final;
  logic                  push_now;
  logic                  write_stage;
  logic [8:0]            write_index;
  logic [8:0]            occupancy;
  logic [8:0]            oldest_step;
  logic [2:0]            job_spaces;
  logic                  room;
  logic                  jobs_ok;
  logic                  start;

  assign acs_last = acs_active && (acs_cycle == CYCLE_BITS'(CYCLES - 1));
  assign push_now = acs_last && (step_block || step_final);

  // the step gets survivor slot write_index, or the one after while a step is still unwritten
  assign occupancy = write_index + 9'(acs_active || write_stage) - oldest_step;
  assign room = (occupancy < 9'd256);
  assign jobs_ok = !(block_job || final_job) || (job_spaces > 3'(push_now));
  assign start = (!acs_active || acs_last) && source_valid && room && jobs_ok;
  assign in_load = step_valid && !in_valid && !start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      acs_active <= 1'b0;
      acs_cycle <= '0;
      acs_first <= 1'b0;
      write_stage <= 1'b0;
      frame_open <= 1'b0;
      has_job <= 1'b0;
      step_block <= 1'b0;
      step_final <= 1'b0;
      perf_step <= 1'b0;
      perf_busy <= 1'b0;
    end else begin
      if (start)
        in_valid <= 1'b0;
      else if (in_load)
        in_valid <= 1'b1;

      if (start) begin
        acs_active <= 1'b1;
        acs_cycle <= '0;
        acs_first <= opens_frame;
        frame_open <= !source_last;
        has_job <= (has_job && !opens_frame) || block_job || final_job;
        step_block <= block_job;
        step_final <= final_job;
      end else if (acs_active) begin
        acs_cycle <= acs_cycle + 1'b1;
        if (acs_last)
          acs_active <= 1'b0;
      end

      write_stage <= acs_last;
      perf_step <= start;
      perf_busy <= acs_active || in_valid || (step_valid && !start);
    end
  end

  // per-step counters and job fields
  logic       step_clk;
  logic [7:0] job_length;
  logic       job_first;
  logic [1:0] job_subch;
  logic       job_route;
  logic [1:0] job_gen;

  clock_gate u_step_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n)
      pending <= '0;
    else
      pending <= block_job ? 8'd64 : pending_next;
  end

  always_ff @(posedge step_clk) begin
    job_length <= block_job ? 8'd128 : pending_next;
    job_first <= opens_frame || !has_job;
    job_subch <= source_subch;
    job_route <= source_route;
    job_gen <= source_gen;
  end

  // survivor write index, advanced after each write
  logic index_clk;

  clock_gate u_index_gate (
    .clk        (clk),
    .enable     (write_stage),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n)
      write_index <= '0;
    else
      write_index <= write_index + 9'd1;
  end

  // branch metrics, path metrics and ACS units
  logic [ACS_UNITS*6-1:0]  bm0;
  logic [ACS_UNITS*6-1:0]  bm1;
  logic [ACS_UNITS*7-1:0]  bm_diff;
  logic [PAIRS*11-1:0]     pm0;
  logic [PAIRS*11-1:0]     pm1;
  logic [ACS_UNITS*11-1:0] pm_new;
  logic [ACS_UNITS*11-1:0] pm_written;
  logic [CYCLE_BITS-1:0]   written_cycle;
  logic [ACS_UNITS-1:0]    decision;

  vit_bmu #(
    .ACS_UNITS(ACS_UNITS)
  ) u_bmu (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (start),
    .soft_values(source_soft),
    .cycle  (acs_cycle),
    .bm0    (bm0),
    .bm1    (bm1),
    .bm_diff(bm_diff)
  );

  for (genvar unit = 0; unit < ACS_UNITS; unit++) begin : g_acs
    vit_acs u_acs (
      .pm0     (pm0[11*(unit%PAIRS) +: 11]),
      .pm1     (pm1[11*(unit%PAIRS) +: 11]),
      .bm0     (bm0[6*unit +: 6]),
      .bm1     (bm1[6*unit +: 6]),
      .bm_diff (bm_diff[7*unit +: 7]),
      .pm_new  (pm_new[11*unit +: 11]),
      .decision(decision[unit])
    );
  end

  vit_pmu #(
    .ACS_UNITS(ACS_UNITS)
  ) u_pmu (
    .clk    (clk),
    .scan_en(scan_en),
    .active (acs_active),
    .first  (acs_first),
    .cycle  (acs_cycle),
    .pm_new (pm_new),
    .written_cycle(written_cycle),
    .pm0    (pm0),
    .pm1    (pm1),
    .pm_written(pm_written)
  );

  // state with the smallest metric after a block job's step, where its traceback starts
  logic       best_valid;
  logic [5:0] best_state;

  vit_best_state #(
    .ACS_UNITS(ACS_UNITS)
  ) u_best_state (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .active       (acs_active),
    .block        (step_block),
    .cycle        (acs_cycle),
    .written_cycle(written_cycle),
    .pm_written   (pm_written),
    .best_valid   (best_valid),
    .best_state   (best_state)
  );

  // survivor memory and traceback
  logic       read;
  logic [7:0] read_addr;
  logic [63:0] read_data;

  vit_survivor #(
    .ACS_UNITS(ACS_UNITS)
  ) u_survivor (
    .clk       (clk),
    .scan_en   (scan_en),
    .active    (acs_active),
    .cycle     (acs_cycle),
    .decision  (decision),
    .write     (write_stage),
    .write_addr(write_index[7:0]),
    .read      (read),
    .read_addr (read_addr),
    .read_data (read_data)
  );

  vit_traceback u_traceback (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .job_push   (push_now),
    .job_end    (write_index),
    .job_length (job_length),
    .job_final  (step_final),
    .job_first  (job_first),
    .job_subch  (job_subch),
    .job_route  (job_route),
    .job_gen    (job_gen),
    .best_valid (best_valid),
    .best_state (best_state),
    .job_spaces (job_spaces),
    .oldest_step(oldest_step),
    .read       (read),
    .read_addr  (read_addr),
    .read_data  (read_data),
    .bit_valid  (bit_valid),
    .bit_value  (bit_value),
    .bit_first  (bit_first),
    .bit_last   (bit_last),
    .bit_subch  (bit_subch),
    .bit_route  (bit_route),
    .bit_gen    (bit_gen)
  );

endmodule
