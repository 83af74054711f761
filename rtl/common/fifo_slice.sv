// Register slice for a show-ahead FIFO

module fifo_slice #(
  parameter int WIDTH = 33
) (
  input  logic             clk,
  input  logic             rst,
  output logic             up_rd_en,
  input  logic [WIDTH-1:0] up_data,
  input  logic             up_empty,
  input  logic             dn_rd_en,
  output logic [WIDTH-1:0] dn_data,
  output logic             dn_empty
);

  logic [1:0]       count;
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] next;
  logic             push;
  logic             pop;

  // Take a word only while a slot is free at the start of the cycle, so that the
  // downstream pop never reaches the upstream FIFO in the same cycle
  assign up_rd_en = !up_empty && count != 2'd2;
  assign push     = up_rd_en;
  assign pop      = dn_rd_en && count != 2'd0;
  assign dn_data  = head;
  assign dn_empty = count == 2'd0;

  always_ff @(posedge clk) begin
    if (rst)
      count <= '0;
    else
      count <= count + {1'b0, push} - {1'b0, pop};

    case ({push, pop})
      2'b10: begin
        if (count == 2'd0)
          head <= up_data;
        else
          next <= up_data;
      end
      2'b01: head <= next;
      2'b11: begin
        if (count == 2'd1) begin
          head <= up_data;
        end else begin
          head <= next;
          next <= up_data;
        end
      end
      default: ;
    endcase
  end

endmodule
