// March C- test engine for one single-port memory.
module cdf_march #(
  parameter int ADDR_W = 8,
  parameter int DATA_W = 64
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  output logic              busy,
  output logic              done,
  output logic              fail,
  output logic              mem_ce,
  output logic              mem_we,
  output logic [ADDR_W-1:0] mem_addr,
  output logic [DATA_W-1:0] mem_wdata,
  input  logic [DATA_W-1:0] mem_rdata
);

  localparam logic [ADDR_W-1:0] LAST = '1;

  // MARCH ELEMENTS
  // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: up r0
  logic [2:0]        element;
  logic              phase;          // 0 read, 1 write (write-only and read-only elements use one)
  logic [ADDR_W-1:0] addr;
  logic              check;
  logic              expect_one;
  logic              ending;         // last read still being compared

  logic read_pattern;
  logic write_pattern;
  logic has_read;
  logic has_write;
  logic descending;

  always_comb begin
    read_pattern  = (element == 3'd2) || (element == 3'd4);
    write_pattern = (element == 3'd1) || (element == 3'd3);
    has_read      = (element != 3'd0);
    has_write     = (element != 3'd5);
    descending    = (element == 3'd3) || (element == 3'd4);
  end

  logic op_is_write;
  logic element_step;
  logic last_addr;

  assign op_is_write  = has_write && (!has_read || phase);
  assign element_step = !has_read || !has_write || phase;
  assign last_addr    = descending ? (addr == '0) : (addr == LAST);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      ending <= 1'b0;
      element <= 3'd0;
      phase <= 1'b0;
      addr <= '0;
    end else if (ending) begin
      ending <= 1'b0;
      done <= 1'b1;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      element <= 3'd0;
      phase <= 1'b0;
      addr <= '0;
    end else if (busy) begin
      phase <= has_read && has_write && !phase;
      if (element_step) begin
        if (last_addr) begin
          if (element == 3'd5) begin
            busy <= 1'b0;
            ending <= 1'b1;
          end
          element <= element + 3'd1;
          addr <= ((element == 3'd2) || (element == 3'd3)) ? LAST : '0;
        end else begin
          addr <= descending ? addr - 1'b1 : addr + 1'b1;
        end
      end
    end
  end

  assign mem_ce    = busy;
  assign mem_we    = busy && op_is_write;
  assign mem_addr  = addr;
  assign mem_wdata = {DATA_W{write_pattern}};

  // COMPARE
  // Read data arrives in the cycle after the read, so the expectation is delayed by one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
      expect_one <= 1'b0;
    end else begin
      check <= busy && has_read && !op_is_write;
      expect_one <= read_pattern;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (start) begin
      fail <= 1'b0;
    end else if (check && (mem_rdata != {DATA_W{expect_one}})) begin
      fail <= 1'b1;
    end
  end

endmodule
