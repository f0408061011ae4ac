// Address sweep of one register-file test step in one clock domain.
module cdf_media_sweep (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       read_step,
  output logic       write,
  output logic       read,
  output logic [5:0] addr,
  output logic       done
);

  logic       busy;
  logic       reading;
  logic [1:0] tail;            // the last read's check lands two cycles after it

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      reading <= 1'b0;
      addr <= '0;
      tail <= '0;
      done <= 1'b0;
    end else begin
      done <= (tail == 2'd1);
      if (start) begin
        busy <= 1'b1;
        reading <= read_step;
        addr <= '0;
      end else if (busy) begin
        addr <= addr + 6'd1;
        if (addr == 6'd63) begin
          busy <= 1'b0;
          tail <= 2'd2;
        end
      end else if (tail != 2'd0) begin
        tail <= tail - 2'd1;
      end
    end
  end

  assign write = busy && !reading;
  assign read  = busy && reading;

endmodule
