module roe_reader #(
  parameter int IDS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         active,

  input  logic         burst_valid,
  output logic         burst_ready,
  input  logic [31:5]  burst_address,
  input  logic [3:0]   burst_length,
  input  logic [3:0]   burst_id,
  input  logic [9:0]   burst_end,
  input  logic [9:0]   drain_count,

  output logic [15:0]  id_open,
  input  logic         beat_taken,
  input  logic [3:0]   beat_id,
  output logic         reads_idle,

  output logic [31:0]  axi_araddr,
  output logic [3:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready
);

  localparam int CREDIT = 16 * IDS;

  logic gated_clk;

  roe_clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // credit against the drain
  logic [9:0] ahead;
  logic       credit_ok;
  logic       burst_take;

  assign ahead = burst_end - drain_count;
  assign credit_ok = 11'(ahead) < 11'(CREDIT);

  // the ar register takes a burst only when empty, so arready never reaches the walker
  assign burst_ready = !axi_arvalid && credit_ok;
  assign burst_take = burst_valid && burst_ready;

  // ar register, its payload clocked only when it takes a burst
  logic [31:5] ar_address;
  logic [3:0]  ar_id;
  logic [3:0]  ar_length;
  logic        ar_handshake;
  logic        ar_clk;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
    end else if (burst_take) begin
      axi_arvalid <= 1'b1;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  roe_clock_gate u_ar_gate (
    .clk         (gated_clk),
    .enable      (burst_take),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_address <= '0;
      ar_id <= '0;
      ar_length <= '0;
    end else begin
      ar_address <= burst_address;
      ar_id <= burst_id;
      ar_length <= burst_length;
    end
  end

  assign ar_handshake = axi_arvalid && axi_arready;

  assign axi_araddr = {ar_address, 5'd0};
  assign axi_arid = ar_id;
  assign axi_arlen = {4'd0, ar_length};
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'd1;

  // outstanding beats per id
  logic [4:0] outstanding [IDS];
  logic [IDS-1:0] open_bits;

  for (genvar i = 0; i < IDS; i++) begin : g_id
    logic add;
    logic remove;
    logic count_clk;

    assign add = ar_handshake && (ar_id == 4'(i));
    assign remove = beat_taken && (beat_id == 4'(i));

    roe_clock_gate u_count_gate (
      .clk         (gated_clk),
      .enable      (add || remove),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        outstanding[i] <= '0;
      end else if (add && remove) begin
        outstanding[i] <= outstanding[i] + {1'b0, ar_length};
      end else if (add) begin
        outstanding[i] <= outstanding[i] + {1'b0, ar_length} + 5'd1;
      end else if (remove) begin
        outstanding[i] <= outstanding[i] - 5'd1;
      end
    end

    assign open_bits[i] = |outstanding[i];
  end

  assign id_open = 16'(open_bits);
  assign reads_idle = !axi_arvalid && !(|open_bits);

endmodule
