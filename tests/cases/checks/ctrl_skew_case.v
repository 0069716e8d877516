// ----------------------------------------------------------------------------
// ctrl_skew_case.v    failing case for ctrl_clk skew
// ----------------------------------------------------------------------------

// Both clk registers hang on the clk port, so clk meets its insertion delay
// and skew. ctrl_clk comes from a clock gate as in the design; one of its
// registers hangs on the gate, another behind eight buffers, so ctrl_clk
// skew is over 80 ps while its insertion delay stays under 420 ps.
// check-clock-tree must fail on the ctrl_clk skew alone.
module ctrl_skew_case (clk, enable, d, q_clk_a, q_clk_b, q_ctrl_near, q_ctrl_far);
    input  clk;
    input  enable;
    input  d;
    output q_clk_a;
    output q_clk_b;
    output q_ctrl_near;
    output q_ctrl_far;

    wire [7:0] tree;
    wire       ctrl_clk;
    wire       low;

    // Divided clock and its buffer chain
    TIELOx1_ASAP7_75t_L  u_tie       (.L(low));
    ICGx2_ASAP7_75t_R    u_ctrl_gate (.CLK(clk), .ENA(enable), .SE(low), .GCLK(ctrl_clk));
    BUFx2_ASAP7_75t_R    u_tree_0    (.A(ctrl_clk), .Y(tree[0]));
    BUFx2_ASAP7_75t_R    u_tree_1    (.A(tree[0]),  .Y(tree[1]));
    BUFx2_ASAP7_75t_R    u_tree_2    (.A(tree[1]),  .Y(tree[2]));
    BUFx2_ASAP7_75t_R    u_tree_3    (.A(tree[2]),  .Y(tree[3]));
    BUFx2_ASAP7_75t_R    u_tree_4    (.A(tree[3]),  .Y(tree[4]));
    BUFx2_ASAP7_75t_R    u_tree_5    (.A(tree[4]),  .Y(tree[5]));
    BUFx2_ASAP7_75t_R    u_tree_6    (.A(tree[5]),  .Y(tree[6]));
    BUFx2_ASAP7_75t_R    u_tree_7    (.A(tree[6]),  .Y(tree[7]));

    // Registers
    DFFHQNx1_ASAP7_75t_L u_clk_a     (.CLK(clk), .D(d), .QN(q_clk_a));
    DFFHQNx1_ASAP7_75t_L u_clk_b     (.CLK(clk), .D(d), .QN(q_clk_b));
    DFFHQNx1_ASAP7_75t_L u_ctrl_near (.CLK(ctrl_clk), .D(d), .QN(q_ctrl_near));
    DFFHQNx1_ASAP7_75t_L u_ctrl_far  (.CLK(tree[7]), .D(d), .QN(q_ctrl_far));
endmodule
