module forney_deint (
  input  logic clk,
  input  logic rst_n,
  input  logic byte_valid,
  input  logic [7:0] byte_data,
  input  logic [1:0] byte_gen,
  output logic out_valid,
  output logic [7:0] out_data,
  output logic out_start
);

  localparam logic [7:0] SYNC = 8'h47;
  localparam logic [3:0] LAST_BRANCH = 4'd11;
  localparam logic [4:0] LAST_COLUMN = 5'd16;
  localparam logic [3:0] FIRST_OUTPUT_PACKET = 4'd11;
  localparam logic [1:0] LAST_MISS = 2'd3;
  localparam logic [1:0] CANDIDATE_LOCK = 2'd2;

  // branch k holds 11 - k rows of 17 bytes, the first at row 11k - k(k - 1)/2
  function automatic logic [6:0] row_base(input logic [3:0] branch_index);
    case (branch_index)
      4'd0: row_base = 7'd0;
      4'd1: row_base = 7'd11;
      4'd2: row_base = 7'd21;
      4'd3: row_base = 7'd30;
      4'd4: row_base = 7'd38;
      4'd5: row_base = 7'd45;
      4'd6: row_base = 7'd51;
      4'd7: row_base = 7'd56;
      4'd8: row_base = 7'd60;
      4'd9: row_base = 7'd63;
      4'd10: row_base = 7'd65;
      default: row_base = 7'd66;
    endcase
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    READ,
    CAPTURE,
    WRITE,
    STORE
  } state_t;

  state_t     state;
  logic       locked;
  logic       first_pass;
  logic [3:0] branch;
  logic [4:0] column;
  logic [3:0] row [11];
  logic [3:0] packet;
  logic [1:0] misses;
  logic [1:0] last_gen;
  logic [7:0] held;

  logic       packet_start;
  logic       packet_end;
  logic       gen_change;
  logic       sync_miss;
  logic       lock_lost;
  logic       passed;
  logic       advance;
  logic       memory_enable;
  logic [9:0] memory_addr;
  logic [15:0] memory_wdata;
  logic [15:0] memory_wmask;
  logic [15:0] memory_rdata;
  logic [7:0] read_byte;

  assign packet_start = (branch == 4'd0) && (column == 5'd0);
  assign packet_end = (branch == LAST_BRANCH) && (column == LAST_COLUMN);
  assign gen_change = byte_gen != last_gen;
  assign sync_miss = locked && packet_start && (byte_data != SYNC);
  assign lock_lost = sync_miss && (misses == LAST_MISS);
  assign passed = (packet == FIRST_OUTPUT_PACKET);

  // candidate search: one 2-bit count of sync bytes in a row for each of the 204 packet phases
  logic [1:0] candidate_old;
  logic [1:0] candidate_next;
  logic [1:0] candidate_new;
  logic       candidate_lock;

  assign candidate_old = first_pass ? 2'd0 : read_byte[1:0];
  assign candidate_next = (candidate_old == CANDIDATE_LOCK) ? CANDIDATE_LOCK : candidate_old + 2'd1;
  assign candidate_new = (held == SYNC) ? candidate_next : 2'd0;
  assign candidate_lock = (held == SYNC) && (candidate_old == CANDIDATE_LOCK);

  assign advance = ((state == WRITE) && !(!locked && candidate_lock)) || (state == STORE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      locked <= 1'b0;
      first_pass <= 1'b1;
      branch <= '0;
      column <= '0;
      packet <= '0;
      misses <= '0;
      last_gen <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (byte_valid) begin
            last_gen <= byte_gen;
            if (gen_change || lock_lost) begin
              locked <= 1'b0;
              first_pass <= 1'b1;
              branch <= '0;
              column <= '0;
            end
            if (locked && packet_start) begin
              misses <= (byte_data == SYNC) ? 2'd0 : misses + 2'd1;
            end
            // the byte that drops the lock on a fourth miss is neither stored nor passed
            if (gen_change || !lock_lost) begin
              state <= READ;
            end
          end
        end
        READ: begin
          state <= CAPTURE;
        end
        CAPTURE: begin
          state <= WRITE;
        end
        WRITE: begin
          if (!locked && candidate_lock) begin
            locked <= 1'b1;
            branch <= '0;
            column <= '0;
            packet <= '0;
            misses <= '0;
            state <= STORE;
          end else begin
            state <= IDLE;
          end
        end
        STORE: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase

      if (advance) begin
        branch <= (branch == LAST_BRANCH) ? 4'd0 : branch + 4'd1;
        if (branch == LAST_BRANCH) begin
          column <= (column == LAST_COLUMN) ? 5'd0 : column + 5'd1;
        end
        if (packet_end && locked && !passed) begin
          packet <= packet + 4'd1;
        end
        if (packet_end && !locked) begin
          first_pass <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((state == IDLE) && byte_valid) begin
      held <= byte_data;
    end
  end

  // each branch advances its row once a packet
  for (genvar k = 0; k < 11; k++) begin : g_row
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        row[k] <= '0;
      end else if (advance && locked && packet_end) begin
        row[k] <= (row[k] == 4'(10 - k)) ? 4'd0 : row[k] + 4'd1;
      end
    end
  end

  // byte address 17 x (row_base + row) + column, in two register stages.
  // Out of lock the stages hold the address of branch 0, column 0, so that the byte that gives lock
  // can be stored right after its search access.
  logic [3:0] address_branch;
  logic [4:0] address_column;
  logic [3:0] branch_row;
  logic [6:0] row_index;
  logic [4:0] row_column;
  logic [10:0] byte_address;

  assign address_branch = locked ? branch : 4'd0;
  assign address_column = locked ? column : 5'd0;
  assign branch_row = (address_branch == LAST_BRANCH) ? 4'd0 : row[address_branch];

  always_ff @(posedge clk) begin
    row_index <= row_base(address_branch) + {3'd0, branch_row};
    row_column <= address_column;
    byte_address <= {row_index, 4'd0} + {4'd0, row_index} + {6'd0, row_column};
  end

  // search counts live at word 512 + 16 x column + branch. They share words 512 to 560 with branches
  // 8 to 10, which is harmless since after a lock every slot is written before its byte is passed and
  // every search ignores what it reads in its first 204 bytes.
  assign memory_enable = ((state == READ) || (state == WRITE) || (state == STORE))
                      && !(locked && (branch == LAST_BRANCH));
  assign memory_addr = locked ? byte_address[10:1] : {1'b1, column, branch};
  assign memory_wdata = locked ? {held, held} : {14'd0, candidate_new};
  assign memory_wmask = !locked ? 16'hffff : byte_address[0] ? 16'hff00 : 16'h00ff;

  sram_1p_1024x16 u_memory (
    .clk   (clk),
    .enable(memory_enable),
    .write ((state == WRITE) || (state == STORE)),
    .read  (state == READ),
    .addr  (memory_addr),
    .wdata (memory_wdata),
    .wmask (memory_wmask),
    .rdata (memory_rdata)
  );

  // read data passes only the lane select before a register, since the macro's access takes
  // 7.1 ns at the slow corner
  always_ff @(posedge clk) begin
    read_byte <= (locked && byte_address[0]) ? memory_rdata[15:8] : memory_rdata[7:0];
  end

  // output position j equals the input byte count since lock, so packet q starts at j = 204 q
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      out_valid <= (state == WRITE) && locked && passed;
      out_start <= (state == WRITE) && locked && passed && packet_start;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == WRITE) && locked) begin
      out_data <= (branch == LAST_BRANCH) ? held : read_byte;
    end
  end

endmodule
