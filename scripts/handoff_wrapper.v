// =============================================================================
// handoff_wrapper.v
// Four clusters on shared test pins, for the link check
// =============================================================================
// The chains run through the clusters in series, scan_out of one driving
// scan_in of the next, as on the chip.

module pfc_cluster_wrapper (
  core_clk,
  ctrl_clk_en,
  core_rst_n,
  ctrl_rst_n,
  test_clk,
  test_mode,
  scan_en,
  scan_in,
  scan_out,
  c0_s_axis_tvalid,
  c0_s_axis_tready,
  c0_s_axis_tdata,
  c0_s_axis_tkeep,
  c0_s_axis_tlast,
  c0_s_axis_tuser,
  c0_m_verdict_tvalid,
  c0_m_verdict_tready,
  c0_m_verdict_tdata,
  c0_s_axil_awvalid,
  c0_s_axil_awready,
  c0_s_axil_awaddr,
  c0_s_axil_wvalid,
  c0_s_axil_wready,
  c0_s_axil_wdata,
  c0_s_axil_wstrb,
  c0_s_axil_bvalid,
  c0_s_axil_bready,
  c0_s_axil_bresp,
  c0_s_axil_arvalid,
  c0_s_axil_arready,
  c0_s_axil_araddr,
  c0_s_axil_rvalid,
  c0_s_axil_rready,
  c0_s_axil_rdata,
  c0_s_axil_rresp,
  c1_s_axis_tvalid,
  c1_s_axis_tready,
  c1_s_axis_tdata,
  c1_s_axis_tkeep,
  c1_s_axis_tlast,
  c1_s_axis_tuser,
  c1_m_verdict_tvalid,
  c1_m_verdict_tready,
  c1_m_verdict_tdata,
  c1_s_axil_awvalid,
  c1_s_axil_awready,
  c1_s_axil_awaddr,
  c1_s_axil_wvalid,
  c1_s_axil_wready,
  c1_s_axil_wdata,
  c1_s_axil_wstrb,
  c1_s_axil_bvalid,
  c1_s_axil_bready,
  c1_s_axil_bresp,
  c1_s_axil_arvalid,
  c1_s_axil_arready,
  c1_s_axil_araddr,
  c1_s_axil_rvalid,
  c1_s_axil_rready,
  c1_s_axil_rdata,
  c1_s_axil_rresp,
  c2_s_axis_tvalid,
  c2_s_axis_tready,
  c2_s_axis_tdata,
  c2_s_axis_tkeep,
  c2_s_axis_tlast,
  c2_s_axis_tuser,
  c2_m_verdict_tvalid,
  c2_m_verdict_tready,
  c2_m_verdict_tdata,
  c2_s_axil_awvalid,
  c2_s_axil_awready,
  c2_s_axil_awaddr,
  c2_s_axil_wvalid,
  c2_s_axil_wready,
  c2_s_axil_wdata,
  c2_s_axil_wstrb,
  c2_s_axil_bvalid,
  c2_s_axil_bready,
  c2_s_axil_bresp,
  c2_s_axil_arvalid,
  c2_s_axil_arready,
  c2_s_axil_araddr,
  c2_s_axil_rvalid,
  c2_s_axil_rready,
  c2_s_axil_rdata,
  c2_s_axil_rresp,
  c3_s_axis_tvalid,
  c3_s_axis_tready,
  c3_s_axis_tdata,
  c3_s_axis_tkeep,
  c3_s_axis_tlast,
  c3_s_axis_tuser,
  c3_m_verdict_tvalid,
  c3_m_verdict_tready,
  c3_m_verdict_tdata,
  c3_s_axil_awvalid,
  c3_s_axil_awready,
  c3_s_axil_awaddr,
  c3_s_axil_wvalid,
  c3_s_axil_wready,
  c3_s_axil_wdata,
  c3_s_axil_wstrb,
  c3_s_axil_bvalid,
  c3_s_axil_bready,
  c3_s_axil_bresp,
  c3_s_axil_arvalid,
  c3_s_axil_arready,
  c3_s_axil_araddr,
  c3_s_axil_rvalid,
  c3_s_axil_rready,
  c3_s_axil_rdata,
  c3_s_axil_rresp
);
  input  core_clk;
  input  ctrl_clk_en;
  input  core_rst_n;
  input  ctrl_rst_n;
  input  test_clk;
  input  test_mode;
  input  scan_en;
  input  [5:0] scan_in;
  output [5:0] scan_out;
  input  c0_s_axis_tvalid;
  output c0_s_axis_tready;
  input  [255:0] c0_s_axis_tdata;
  input  [31:0] c0_s_axis_tkeep;
  input  c0_s_axis_tlast;
  input  [2:0] c0_s_axis_tuser;
  output c0_m_verdict_tvalid;
  input  c0_m_verdict_tready;
  output [31:0] c0_m_verdict_tdata;
  input  c0_s_axil_awvalid;
  output c0_s_axil_awready;
  input  [13:0] c0_s_axil_awaddr;
  input  c0_s_axil_wvalid;
  output c0_s_axil_wready;
  input  [31:0] c0_s_axil_wdata;
  input  [3:0] c0_s_axil_wstrb;
  output c0_s_axil_bvalid;
  input  c0_s_axil_bready;
  output [1:0] c0_s_axil_bresp;
  input  c0_s_axil_arvalid;
  output c0_s_axil_arready;
  input  [13:0] c0_s_axil_araddr;
  output c0_s_axil_rvalid;
  input  c0_s_axil_rready;
  output [31:0] c0_s_axil_rdata;
  output [1:0] c0_s_axil_rresp;
  input  c1_s_axis_tvalid;
  output c1_s_axis_tready;
  input  [255:0] c1_s_axis_tdata;
  input  [31:0] c1_s_axis_tkeep;
  input  c1_s_axis_tlast;
  input  [2:0] c1_s_axis_tuser;
  output c1_m_verdict_tvalid;
  input  c1_m_verdict_tready;
  output [31:0] c1_m_verdict_tdata;
  input  c1_s_axil_awvalid;
  output c1_s_axil_awready;
  input  [13:0] c1_s_axil_awaddr;
  input  c1_s_axil_wvalid;
  output c1_s_axil_wready;
  input  [31:0] c1_s_axil_wdata;
  input  [3:0] c1_s_axil_wstrb;
  output c1_s_axil_bvalid;
  input  c1_s_axil_bready;
  output [1:0] c1_s_axil_bresp;
  input  c1_s_axil_arvalid;
  output c1_s_axil_arready;
  input  [13:0] c1_s_axil_araddr;
  output c1_s_axil_rvalid;
  input  c1_s_axil_rready;
  output [31:0] c1_s_axil_rdata;
  output [1:0] c1_s_axil_rresp;
  input  c2_s_axis_tvalid;
  output c2_s_axis_tready;
  input  [255:0] c2_s_axis_tdata;
  input  [31:0] c2_s_axis_tkeep;
  input  c2_s_axis_tlast;
  input  [2:0] c2_s_axis_tuser;
  output c2_m_verdict_tvalid;
  input  c2_m_verdict_tready;
  output [31:0] c2_m_verdict_tdata;
  input  c2_s_axil_awvalid;
  output c2_s_axil_awready;
  input  [13:0] c2_s_axil_awaddr;
  input  c2_s_axil_wvalid;
  output c2_s_axil_wready;
  input  [31:0] c2_s_axil_wdata;
  input  [3:0] c2_s_axil_wstrb;
  output c2_s_axil_bvalid;
  input  c2_s_axil_bready;
  output [1:0] c2_s_axil_bresp;
  input  c2_s_axil_arvalid;
  output c2_s_axil_arready;
  input  [13:0] c2_s_axil_araddr;
  output c2_s_axil_rvalid;
  input  c2_s_axil_rready;
  output [31:0] c2_s_axil_rdata;
  output [1:0] c2_s_axil_rresp;
  input  c3_s_axis_tvalid;
  output c3_s_axis_tready;
  input  [255:0] c3_s_axis_tdata;
  input  [31:0] c3_s_axis_tkeep;
  input  c3_s_axis_tlast;
  input  [2:0] c3_s_axis_tuser;
  output c3_m_verdict_tvalid;
  input  c3_m_verdict_tready;
  output [31:0] c3_m_verdict_tdata;
  input  c3_s_axil_awvalid;
  output c3_s_axil_awready;
  input  [13:0] c3_s_axil_awaddr;
  input  c3_s_axil_wvalid;
  output c3_s_axil_wready;
  input  [31:0] c3_s_axil_wdata;
  input  [3:0] c3_s_axil_wstrb;
  output c3_s_axil_bvalid;
  input  c3_s_axil_bready;
  output [1:0] c3_s_axil_bresp;
  input  c3_s_axil_arvalid;
  output c3_s_axil_arready;
  input  [13:0] c3_s_axil_araddr;
  output c3_s_axil_rvalid;
  input  c3_s_axil_rready;
  output [31:0] c3_s_axil_rdata;
  output [1:0] c3_s_axil_rresp;

  wire [5:0] scan_link_1;
  wire [5:0] scan_link_2;
  wire [5:0] scan_link_3;

  pfc_cluster u_cluster_0 (
    .core_clk(core_clk),
    .ctrl_clk_en(ctrl_clk_en),
    .core_rst_n(core_rst_n),
    .ctrl_rst_n(ctrl_rst_n),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:0]),
    .scan_out(scan_link_1[5:0]),
    .s_axis_tvalid(c0_s_axis_tvalid),
    .s_axis_tready(c0_s_axis_tready),
    .s_axis_tdata(c0_s_axis_tdata[255:0]),
    .s_axis_tkeep(c0_s_axis_tkeep[31:0]),
    .s_axis_tlast(c0_s_axis_tlast),
    .s_axis_tuser(c0_s_axis_tuser[2:0]),
    .m_verdict_tvalid(c0_m_verdict_tvalid),
    .m_verdict_tready(c0_m_verdict_tready),
    .m_verdict_tdata(c0_m_verdict_tdata[31:0]),
    .s_axil_awvalid(c0_s_axil_awvalid),
    .s_axil_awready(c0_s_axil_awready),
    .s_axil_awaddr(c0_s_axil_awaddr[13:0]),
    .s_axil_wvalid(c0_s_axil_wvalid),
    .s_axil_wready(c0_s_axil_wready),
    .s_axil_wdata(c0_s_axil_wdata[31:0]),
    .s_axil_wstrb(c0_s_axil_wstrb[3:0]),
    .s_axil_bvalid(c0_s_axil_bvalid),
    .s_axil_bready(c0_s_axil_bready),
    .s_axil_bresp(c0_s_axil_bresp[1:0]),
    .s_axil_arvalid(c0_s_axil_arvalid),
    .s_axil_arready(c0_s_axil_arready),
    .s_axil_araddr(c0_s_axil_araddr[13:0]),
    .s_axil_rvalid(c0_s_axil_rvalid),
    .s_axil_rready(c0_s_axil_rready),
    .s_axil_rdata(c0_s_axil_rdata[31:0]),
    .s_axil_rresp(c0_s_axil_rresp[1:0])
  );

  pfc_cluster u_cluster_1 (
    .core_clk(core_clk),
    .ctrl_clk_en(ctrl_clk_en),
    .core_rst_n(core_rst_n),
    .ctrl_rst_n(ctrl_rst_n),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_link_1[5:0]),
    .scan_out(scan_link_2[5:0]),
    .s_axis_tvalid(c1_s_axis_tvalid),
    .s_axis_tready(c1_s_axis_tready),
    .s_axis_tdata(c1_s_axis_tdata[255:0]),
    .s_axis_tkeep(c1_s_axis_tkeep[31:0]),
    .s_axis_tlast(c1_s_axis_tlast),
    .s_axis_tuser(c1_s_axis_tuser[2:0]),
    .m_verdict_tvalid(c1_m_verdict_tvalid),
    .m_verdict_tready(c1_m_verdict_tready),
    .m_verdict_tdata(c1_m_verdict_tdata[31:0]),
    .s_axil_awvalid(c1_s_axil_awvalid),
    .s_axil_awready(c1_s_axil_awready),
    .s_axil_awaddr(c1_s_axil_awaddr[13:0]),
    .s_axil_wvalid(c1_s_axil_wvalid),
    .s_axil_wready(c1_s_axil_wready),
    .s_axil_wdata(c1_s_axil_wdata[31:0]),
    .s_axil_wstrb(c1_s_axil_wstrb[3:0]),
    .s_axil_bvalid(c1_s_axil_bvalid),
    .s_axil_bready(c1_s_axil_bready),
    .s_axil_bresp(c1_s_axil_bresp[1:0]),
    .s_axil_arvalid(c1_s_axil_arvalid),
    .s_axil_arready(c1_s_axil_arready),
    .s_axil_araddr(c1_s_axil_araddr[13:0]),
    .s_axil_rvalid(c1_s_axil_rvalid),
    .s_axil_rready(c1_s_axil_rready),
    .s_axil_rdata(c1_s_axil_rdata[31:0]),
    .s_axil_rresp(c1_s_axil_rresp[1:0])
  );

  pfc_cluster u_cluster_2 (
    .core_clk(core_clk),
    .ctrl_clk_en(ctrl_clk_en),
    .core_rst_n(core_rst_n),
    .ctrl_rst_n(ctrl_rst_n),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_link_2[5:0]),
    .scan_out(scan_link_3[5:0]),
    .s_axis_tvalid(c2_s_axis_tvalid),
    .s_axis_tready(c2_s_axis_tready),
    .s_axis_tdata(c2_s_axis_tdata[255:0]),
    .s_axis_tkeep(c2_s_axis_tkeep[31:0]),
    .s_axis_tlast(c2_s_axis_tlast),
    .s_axis_tuser(c2_s_axis_tuser[2:0]),
    .m_verdict_tvalid(c2_m_verdict_tvalid),
    .m_verdict_tready(c2_m_verdict_tready),
    .m_verdict_tdata(c2_m_verdict_tdata[31:0]),
    .s_axil_awvalid(c2_s_axil_awvalid),
    .s_axil_awready(c2_s_axil_awready),
    .s_axil_awaddr(c2_s_axil_awaddr[13:0]),
    .s_axil_wvalid(c2_s_axil_wvalid),
    .s_axil_wready(c2_s_axil_wready),
    .s_axil_wdata(c2_s_axil_wdata[31:0]),
    .s_axil_wstrb(c2_s_axil_wstrb[3:0]),
    .s_axil_bvalid(c2_s_axil_bvalid),
    .s_axil_bready(c2_s_axil_bready),
    .s_axil_bresp(c2_s_axil_bresp[1:0]),
    .s_axil_arvalid(c2_s_axil_arvalid),
    .s_axil_arready(c2_s_axil_arready),
    .s_axil_araddr(c2_s_axil_araddr[13:0]),
    .s_axil_rvalid(c2_s_axil_rvalid),
    .s_axil_rready(c2_s_axil_rready),
    .s_axil_rdata(c2_s_axil_rdata[31:0]),
    .s_axil_rresp(c2_s_axil_rresp[1:0])
  );

  pfc_cluster u_cluster_3 (
    .core_clk(core_clk),
    .ctrl_clk_en(ctrl_clk_en),
    .core_rst_n(core_rst_n),
    .ctrl_rst_n(ctrl_rst_n),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_link_3[5:0]),
    .scan_out(scan_out[5:0]),
    .s_axis_tvalid(c3_s_axis_tvalid),
    .s_axis_tready(c3_s_axis_tready),
    .s_axis_tdata(c3_s_axis_tdata[255:0]),
    .s_axis_tkeep(c3_s_axis_tkeep[31:0]),
    .s_axis_tlast(c3_s_axis_tlast),
    .s_axis_tuser(c3_s_axis_tuser[2:0]),
    .m_verdict_tvalid(c3_m_verdict_tvalid),
    .m_verdict_tready(c3_m_verdict_tready),
    .m_verdict_tdata(c3_m_verdict_tdata[31:0]),
    .s_axil_awvalid(c3_s_axil_awvalid),
    .s_axil_awready(c3_s_axil_awready),
    .s_axil_awaddr(c3_s_axil_awaddr[13:0]),
    .s_axil_wvalid(c3_s_axil_wvalid),
    .s_axil_wready(c3_s_axil_wready),
    .s_axil_wdata(c3_s_axil_wdata[31:0]),
    .s_axil_wstrb(c3_s_axil_wstrb[3:0]),
    .s_axil_bvalid(c3_s_axil_bvalid),
    .s_axil_bready(c3_s_axil_bready),
    .s_axil_bresp(c3_s_axil_bresp[1:0]),
    .s_axil_arvalid(c3_s_axil_arvalid),
    .s_axil_arready(c3_s_axil_arready),
    .s_axil_araddr(c3_s_axil_araddr[13:0]),
    .s_axil_rvalid(c3_s_axil_rvalid),
    .s_axil_rready(c3_s_axil_rready),
    .s_axil_rdata(c3_s_axil_rdata[31:0]),
    .s_axil_rresp(c3_s_axil_rresp[1:0])
  );

endmodule
