module fse (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic [1:0]   m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Logic that reads only pins the bench class writes through its virtual
  // interface is evaluated once, at time zero, under Verilator 5.046. The
  // scan mux of a chain head fed from an input port is such logic, so these
  // pins reach the netlist through a process that waits on them.
  logic         rst_n_pin;
  logic [255:0] s_axis_tdata_pin;
  logic         s_axis_tvalid_pin;
  logic         m_axis_tready_pin;
  logic         scan_en_pin;
  logic [7:0]   scan_in_pin;

  initial begin
    forever begin
      rst_n_pin = rst_n;
      s_axis_tdata_pin = s_axis_tdata;
      s_axis_tvalid_pin = s_axis_tvalid;
      m_axis_tready_pin = m_axis_tready;
      scan_en_pin = scan_en;
      scan_in_pin = scan_in;
      @(rst_n or s_axis_tdata or s_axis_tvalid or m_axis_tready or scan_en or scan_in);
    end
  end

  fse_gates gates (
    .clk           (clk),
    .rst_n         (rst_n_pin),
    .s_axis_tdata  (s_axis_tdata_pin),
    .s_axis_tvalid (s_axis_tvalid_pin),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready_pin),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en_pin),
    .scan_in       (scan_in_pin),
    .scan_out      (scan_out)
  );

endmodule
