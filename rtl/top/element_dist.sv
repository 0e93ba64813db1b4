module element_dist (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           grp_valid,
  output logic           grp_issue,
  input  logic           grp_last,
  input  logic [5:0]     grp_tag,
  input  logic [2:0]     grp_op,
  input  logic [12:0]    grp_key,
  input  logic [3:0]     grp_lanes,
  input  logic [11:0]    grp_hash,
  input  logic [167:0]   grp_line,
  input  logic [11:0]    grp_word,
  input  logic [3:0]     grp_bad,
  input  logic [255:0]   grp_operand,

  input  logic [7:0]     el_credit,

  output logic           el_group,
  output logic           el_last,
  output logic [5:0]     el_tag,
  output logic [2:0]     el_op,
  output logic [12:0]    el_key,
  output logic [7:0][3:0] el_valid,
  output logic [167:0]   el_line,
  output logic [11:0]    el_word,
  output logic [3:0]     el_bad,
  output logic [255:0]   el_operand
);

  logic [7:0][3:0] lane_mask;
  logic [7:0][2:0] need;
  logic [7:0][5:0] credit;
  logic [7:0]      enough;

  // lanes per slice
  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_mask[slice][lane] = grp_lanes[lane] & (grp_hash[3*lane +: 3] == 3'(slice));
      end
      need[slice] = 3'(lane_mask[slice][0]) + 3'(lane_mask[slice][1])
                  + 3'(lane_mask[slice][2]) + 3'(lane_mask[slice][3]);
      enough[slice] = credit[slice] >= 6'(need[slice]);
    end
  end

  assign grp_issue = grp_valid & (&enough);

  // ingress credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= {8{6'd32}};
    end else begin
      for (int slice = 0; slice < 8; slice++) begin
        credit[slice] <= credit[slice] - (grp_issue ? 6'(need[slice]) : 6'd0) + 6'(el_credit[slice]);
      end
    end
  end

  // broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      el_group <= 1'b0;
      el_valid <= '0;
    end else begin
      el_group <= grp_issue;
      el_valid <= grp_issue ? lane_mask : '0;
    end
  end

  logic group_clk;

  clock_gate u_group_gate (
    .clk     (clk),
    .en      (grp_issue),
    .test_en (scan_en),
    .gclk    (group_clk)
  );

  always_ff @(posedge group_clk) begin
    el_last <= grp_last;
    el_tag <= grp_tag;
    el_op <= grp_op;
    el_key <= grp_key;
    el_line <= grp_line;
    el_word <= grp_word;
    el_bad <= grp_bad;
    el_operand <= grp_operand;
  end

endmodule
