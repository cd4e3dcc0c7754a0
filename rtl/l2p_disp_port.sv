// ============================================================================
// l2p_disp_port.sv : read dispatcher output registers
// ============================================================================
module l2p_disp_port
  import l2p_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  // Responses and fetch requests
  input  logic [3:0]                resp_valid,
  input  logic [3:0][7:0]           resp_tag,
  input  logic [3:0][27:0]          resp_ppa,
  input  logic [3:0][1:0]           resp_status,
  input  logic                      fetch_valid,
  input  logic [SEG_BITS-1:0]       fetch_segment,

  // Dispatcher pins
  output logic [3:0]                disp_valid,
  output logic [31:0]               disp_tag,
  output logic [111:0]              disp_ppa,
  output logic [7:0]                disp_status,
  output logic                      disp_fetch_valid,
  output logic [SEG_BITS-1:0]       disp_fetch_segment
);

  // Lane fields hold between responses, so the pins only toggle with traffic
  always_ff @(posedge clk) begin
    if (reset) begin
      disp_valid       <= '0;
      disp_fetch_valid <= 1'b0;
    end else begin
      disp_valid       <= resp_valid;
      disp_fetch_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (reset) begin
        disp_tag[TAG_BITS*lane +: TAG_BITS] <= '0;
        disp_ppa[PPA_BITS*lane +: PPA_BITS] <= '0;
        disp_status[2*lane +: 2]            <= '0;
      end else if (resp_valid[lane]) begin
        disp_tag[TAG_BITS*lane +: TAG_BITS] <= resp_tag[lane];
        disp_ppa[PPA_BITS*lane +: PPA_BITS] <= resp_ppa[lane];
        disp_status[2*lane +: 2]            <= resp_status[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      disp_fetch_segment <= '0;
    end else if (fetch_valid) begin
      disp_fetch_segment <= fetch_segment;
    end
  end

endmodule
