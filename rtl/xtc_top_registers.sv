// Ring node 0 and the top level's register map
module xtc_top_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic        clear_start,
  input  logic        clearing,
  output logic        read_start,
  output logic [12:0] read_address,
  input  logic        read_done,
  input  logic [31:0] read_data
);

  localparam logic [31:0] ID_VALUE = 32'h5854_4300;

  logic acc_req;
  logic acc_write;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic acc_done;
  logic acc_bad;
  logic [31:0] acc_rdata;

  xtc_ring_node u_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .clk(clk),
    .rst_n(rst_n),
    .node_id(3'd0),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .acc_req(acc_req),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_done(acc_done),
    .acc_bad(acc_bad),
    .acc_rdata(acc_rdata)
  );

  // address decode
  logic is_id;
  logic is_control;
  logic is_status;
  logic is_errors;
  logic allowed;

  assign is_id = (acc_addr == 16'h0000);
  assign is_control = (acc_addr == 16'h0001);
  assign is_status = (acc_addr == 16'h0002);
  assign is_errors = (acc_addr[15:13] == 3'b001);
  assign allowed = acc_write ? is_control : (is_id || is_status || is_errors);

  // access
  logic quick_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quick_done <= 1'b0;
      acc_bad <= 1'b0;
    end else begin
      quick_done <= acc_req && !(allowed && is_errors);
      acc_bad <= acc_req && !allowed;
    end
  end

  assign clear_start = acc_req && allowed && acc_write && acc_wdata[0];
  assign read_start = acc_req && allowed && is_errors;
  assign read_address = acc_addr[12:0];
  assign acc_done = quick_done || read_done;

  always_comb begin
    if (is_errors) begin
      acc_rdata = read_data;
    end else if (is_id) begin
      acc_rdata = ID_VALUE;
    end else begin
      acc_rdata = {31'd0, clearing};
    end
  end

endmodule
