// Core-domain register file served through the APB toggle handshake.
module demod_registers (
  input  wire         clk,
  input  wire         rst_n,

  // HANDSHAKE FROM THE APB BRIDGE
  input  wire         presetn,
  input  wire         request_toggle,
  input  wire [9:0]   held_address,
  input  wire         held_write,
  input  wire [31:0]  held_write_data,
  output reg          acknowledge_toggle,
  output reg  [31:0]  response_data,
  output reg          response_error,

  // CONTROL AND STATUS
  output reg          enable,
  output reg  [31:0]  threshold,
  input  wire [3:0]   lane_busy,
  input  wire         burst_active,
  input  wire         report_pending,
  input  wire         bad_burst,
  input  wire [7:0]   sequence_count,

  // CONTEXT TABLE
  output wire [4:0]   context_index,
  output wire         context_access,
  output wire         dispatch_hold,
  input  wire [31:0]  context_value,
  input  wire         context_in_flight,
  output wire         context_write,
  output wire [31:0]  context_write_data,
  input  wire         report_offered,
  input  wire         report_landing,

  // LANE TABLES
  output reg  [3:0]   tbl_en,
  output reg          tbl_we,
  output reg  [7:0]   tbl_addr,
  output reg  [31:0]  tbl_wdata,
  input  wire [127:0] tbl_rdata
);

localparam [31:0] LATENCY = 32'd5000;
localparam [2:0]  TABLE_WAIT = 3'd4;

reg  [1:0]  table_lane;
reg  [15:0] bad_bursts;
reg  [15:0] refused_count;
reg         request_seen;
reg         access_busy;
reg         access_decode;
reg         access_go;
reg         access_register;
reg         access_context;
reg         access_table;
reg         context_select;
reg         context_read;
reg  [9:0]  access_address;
reg         access_write;
reg  [31:0] access_write_data;
reg         table_waiting;
reg  [2:0]  table_wait;
reg  [31:0] register_read;

wire        request;
wire        apb_running;
wire        new_request;
wire        idle;
wire [31:0] status;
wire        address_register;
wire        address_context;
wire        address_table;
wire        context_wait;
wire        access_act;
wire        table_refused;
wire        context_refused;
wire        refused;
wire        table_start;
wire        simple_done;
wire        table_done;
wire        access_done;
wire        register_write;
wire [31:0] read_value;

// HANDSHAKE SYNCHRONISERS
// The APB reset arrives in two stages and the request toggle in three, so
// this side is always blocked before the toggle cleared by presetn arrives.
demod_sync #(
  .STAGES (3)
) u_request_sync (
  .clk      (clk),
  .rst_n    (rst_n),
  .data_in  (request_toggle),
  .data_out (request)
);

// Not reset here, so that it is valid as soon as rst_n is released.
demod_sync #(
  .STAGES (2)
) u_apb_running_sync (
  .clk      (clk),
  .rst_n    (1'b1),
  .data_in  (presetn),
  .data_out (apb_running)
);

// REQUEST CAPTURE
// While APB is in reset, this half is cleared synchronously. An access already
// taken still completes here but is not acknowledged.
assign new_request = apb_running && (request != request_seen) && !access_busy;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    request_seen <= 1'b0;
    acknowledge_toggle <= 1'b0;
  end else if (!apb_running) begin
    request_seen <= 1'b0;
    acknowledge_toggle <= 1'b0;
  end else begin
    if (new_request)
      request_seen <= request;
    if (access_done)
      acknowledge_toggle <= request_seen;
  end
end

always @(posedge clk) begin
  if (new_request) begin
    access_address <= held_address;
    access_write <= held_write;
    access_write_data <= held_write_data;
  end
end

// ADDRESS DECODE
// The decode is registered a cycle ahead, so that the context read port
// select comes straight from a flop.
assign address_register = access_address[9:3] == 7'd0;
assign address_context = access_address[9:5] == 5'b00010;
assign address_table = access_address[9:8] == 2'b10;

always @(posedge clk) begin
  if (access_decode) begin
    access_register <= address_register;
    access_context <= address_context;
    access_table <= address_table;
  end
end

// ACCESS SEQUENCE
// A context write waits while a header is on offer or its update is landing,
// since the entries share one data mux with the report. Dispatch goes on while
// it waits and is held only in the cycle in which it acts, so a burst that
// starts meanwhile puts its channel in flight and the write is refused.
assign context_wait = access_go && access_context && access_write && !context_in_flight &&
                      (report_offered || report_landing);
assign access_act = access_go && !context_wait;

assign table_refused = access_table && !idle;
assign context_refused = access_context && access_write && context_in_flight;
assign refused = access_act && (table_refused || context_refused);
assign table_start = access_act && access_table && idle;
assign simple_done = access_act && !table_start;
assign table_done = table_waiting && (table_wait == 3'd0);
assign access_done = simple_done || table_done;
assign register_write = access_act && access_write && access_register;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    access_busy <= 1'b0;
    access_decode <= 1'b0;
    access_go <= 1'b0;
    context_select <= 1'b0;
    context_read <= 1'b0;
    table_waiting <= 1'b0;
    table_wait <= 3'd0;
  end else begin
    access_decode <= new_request;
    access_go <= access_decode || context_wait;
    context_select <= (access_decode && address_context) || context_wait;
    context_read <= access_decode && address_context && !access_write;
    if (new_request)
      access_busy <= 1'b1;
    else if (access_done)
      access_busy <= 1'b0;
    if (table_start) begin
      table_waiting <= 1'b1;
      table_wait <= TABLE_WAIT;
    end else if (table_done) begin
      table_waiting <= 1'b0;
    end else if (table_waiting) begin
      table_wait <= table_wait - 3'd1;
    end
  end
end

// STATUS
assign idle = !enable && !burst_active && (lane_busy == 4'd0) && !report_pending;
assign status = {25'd0, report_pending, burst_active, lane_busy, idle};

// READ DATA
always @(*) begin
  case (access_address[2:0])
    3'd0:    register_read = {31'd0, enable};
    3'd1:    register_read = status;
    3'd2:    register_read = threshold;
    3'd3:    register_read = {30'd0, table_lane};
    3'd4:    register_read = {16'd0, bad_bursts};
    3'd5:    register_read = {16'd0, refused_count};
    3'd6:    register_read = LATENCY;
    default: register_read = {24'd0, sequence_count};
  endcase
end

assign read_value = access_register ? register_read :
                    access_context ? context_value :
                    32'd0;

// Response held for the bridge
always @(posedge clk) begin
  if (simple_done) begin
    response_data <= (access_write || refused) ? 32'd0 : read_value;
    response_error <= refused;
  end else if (table_done) begin
    response_data <= access_write ? 32'd0 : tbl_rdata[32*table_lane +: 32];
    response_error <= 1'b0;
  end
end

// CONTROL REGISTERS
always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    enable <= 1'b0;
    threshold <= 32'h01000000;
    table_lane <= 2'd0;
  end else if (register_write) begin
    case (access_address[2:0])
      3'd0:    enable <= access_write_data[0];
      3'd2:    threshold <= access_write_data;
      3'd3:    table_lane <= access_write_data[1:0];
      default: ;
    endcase
  end
end

// COUNTERS
// Both counters stop at full scale, and a write clears them even in a cycle
// in which they count.
always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    bad_bursts <= 16'd0;
    refused_count <= 16'd0;
  end else begin
    if (register_write && (access_address[2:0] == 3'd4))
      bad_bursts <= 16'd0;
    else if (bad_burst && (bad_bursts != 16'hFFFF))
      bad_bursts <= bad_bursts + 16'd1;

    if (register_write && (access_address[2:0] == 3'd5))
      refused_count <= 16'd0;
    else if (refused && (refused_count != 16'hFFFF))
      refused_count <= refused_count + 16'd1;
  end
end

// CONTEXT ACCESS
// Only a read takes the read port, so its select comes straight from a flop.
assign context_index = access_address[4:0];
assign context_access = context_read;
assign dispatch_hold = context_select && !context_wait;
assign context_write = access_act && access_write && access_context && !context_in_flight;
assign context_write_data = access_write_data;

// TABLE ACCESS
// A write goes to all four tables and a read only to the selected lane.
always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    tbl_en <= 4'd0;
    tbl_we <= 1'b0;
    tbl_addr <= 8'd0;
    tbl_wdata <= 32'd0;
  end else begin
    tbl_en <= 4'd0;
    if (table_start) begin
      tbl_en <= access_write ? 4'b1111 : (4'b0001 << table_lane);
      tbl_we <= access_write;
      tbl_addr <= access_address[7:0];
      tbl_wdata <= access_write_data;
    end
  end
end

// ASSERTIONS
// Judged only out of reset
always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
  end else begin
    table_only_when_idle : assert ((tbl_en & lane_busy) == 4'd0)
      else $error("table access to a busy lane");
    context_select_matches : assert (context_select == (access_go && access_context))
      else $error("context select out of step with the access");
    context_read_matches : assert (context_read == (access_go && access_context && !access_write))
      else $error("context read port select out of step with the access");
    // After presetn the bridge may send a new request while the access that
    // presetn cut off still runs here. That access owes no acknowledgement.
    one_access_at_a_time : assert (!apb_running || !access_busy || (request == request_seen) ||
                                   (acknowledge_toggle == request_seen))
      else $error("new request while an access that the bridge waits on is running");
  end
end

endmodule
