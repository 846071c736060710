module svr_regbank (
  input  logic        fabric_clock,
  input  logic        sample_clock,
  input  logic        ahb_hresetn,
  input  logic        sample_rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        phase_mismatch,
  input  logic        quarter_edge,
  output logic        realign_pulse,
  output logic        track_enable,
  output logic [2:0]  step,
  output logic [7:0]  gain,
  output logic [14:0] power_floor
);

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_GAIN = 10'h002;
  localparam logic [9:0] ADDRESS_FLOOR = 10'h003;
  localparam logic [9:0] ADDRESS_COMMAND = 10'h004;
  localparam logic [9:0] ADDRESS_STATUS = 10'h005;
  localparam logic [23:0] ID_DESIGN = 24'h53_5652;

  logic        transfer;
  logic        data_write;
  logic        data_read;
  logic [9:0]  data_address;
  logic        write_control;
  logic        write_gain;
  logic        write_floor;
  logic        write_realign;
  logic        write_status;
  logic        fabric_track_enable;
  logic [2:0]  fabric_step;
  logic [7:0]  fabric_gain;
  logic [14:0] fabric_floor;
  logic        config_pending;
  logic        realign_pending;
  logic        launch;
  logic        request;
  logic        busy;
  logic        refused;
  logic        set_refused;
  logic        handshake_idle;
  logic        load;
  logic        hold_realign;
  logic        realign_sent;
  logic        hold_track_enable;
  logic [2:0]  hold_step;
  logic [7:0]  hold_gain;
  logic [14:0] hold_floor;
  logic        acknowledge_seen;
  logic        datapath_running;
  logic        datapath_reset;
  logic        mismatch_seen;
  logic        request_seen;
  logic        acknowledge;
  logic        request_cleared;
  logic [31:0] read_value;
  logic [7:0]  revision;

  // address phase
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];

  always_ff @(posedge fabric_clock) begin
    if (!ahb_hresetn) begin
      data_write <= 1'b0;
      data_read <= 1'b0;
      data_address <= 10'd0;
    end else begin
      data_write <= transfer && ahb_hwrite;
      data_read <= transfer && !ahb_hwrite;
      if (transfer) begin
        data_address <= ahb_haddr[11:2];
      end
    end
  end

  // data phase writes
  assign write_control = data_write && (data_address == ADDRESS_CONTROL);
  assign write_gain = data_write && (data_address == ADDRESS_GAIN);
  assign write_floor = data_write && (data_address == ADDRESS_FLOOR);
  assign write_realign = data_write && (data_address == ADDRESS_COMMAND) && ahb_hwdata[0];
  assign write_status = data_write && (data_address == ADDRESS_STATUS);

  always_ff @(posedge fabric_clock) begin
    if (!ahb_hresetn) begin
      fabric_track_enable <= 1'b1;
      fabric_step <= 3'd3;
      fabric_gain <= 8'd16;
      fabric_floor <= 15'd64;
    end else begin
      if (write_control) begin
        fabric_track_enable <= ahb_hwdata[0];
        fabric_step <= ahb_hwdata[6:4];
      end
      if (write_gain) begin
        fabric_gain <= ahb_hwdata[7:0];
      end
      if (write_floor) begin
        fabric_floor <= ahb_hwdata[14:0];
      end
    end
  end

  // status from the sample domain
  svr_sync u_datapath_reset_sync (
    .clk(fabric_clock),
    .data_in(sample_rst_n),
    .data_out(datapath_running)
  );

  svr_sync u_mismatch_sync (
    .clk(fabric_clock),
    .data_in(phase_mismatch),
    .data_out(mismatch_seen)
  );

  svr_sync u_acknowledge_sync (
    .clk(fabric_clock),
    .data_in(acknowledge),
    .data_out(acknowledge_seen)
  );

  assign datapath_reset = !datapath_running;

  // transfer request
  assign handshake_idle = !launch && !request && !acknowledge_seen && !datapath_reset;
  assign load = config_pending && handshake_idle;

  always_ff @(posedge fabric_clock) begin
    if (!ahb_hresetn) begin
      config_pending <= 1'b0;
    end else if (datapath_reset || write_control || write_gain || write_floor || write_realign) begin
      config_pending <= 1'b1;
    end else if (load) begin
      config_pending <= 1'b0;
    end
  end

  always_ff @(posedge fabric_clock) begin
    if (!ahb_hresetn || datapath_reset) begin
      realign_pending <= 1'b0;
    end else if (write_realign) begin
      realign_pending <= 1'b1;
    end else if (load) begin
      realign_pending <= 1'b0;
    end
  end

  always_ff @(posedge fabric_clock) begin
    if (!ahb_hresetn || datapath_reset) begin
      launch <= 1'b0;
      request <= 1'b0;
    end else begin
      launch <= load;
      if (launch) begin
        request <= 1'b1;
      end else if (acknowledge_seen) begin
        request <= 1'b0;
      end
    end
  end

  // holding register, left without reset and frozen while the handshake is busy
  always_ff @(posedge fabric_clock) begin
    if (load) begin
      hold_realign <= realign_pending;
      hold_track_enable <= fabric_track_enable;
      hold_step <= fabric_step;
      hold_gain <= fabric_gain;
      hold_floor <= fabric_floor;
    end
  end

  assign busy = config_pending || launch || request;

  // refused realignment
  assign set_refused = datapath_reset && (realign_pending || write_realign || ((launch || request) && hold_realign));

  always_ff @(posedge fabric_clock) begin
    if (!ahb_hresetn) begin
      refused <= 1'b0;
    end else if (set_refused) begin
      refused <= 1'b1;
    end else if (write_status && ahb_hwdata[1]) begin
      refused <= 1'b0;
    end
  end

  // metal revision
  svr_revision u_revision (
    .revision(revision)
  );

  // read data
  always_comb begin
    read_value = 32'd0;
    case (data_address)
      ADDRESS_ID: read_value = {ID_DESIGN, revision};
      ADDRESS_CONTROL: read_value = {25'd0, fabric_step, 3'd0, fabric_track_enable};
      ADDRESS_GAIN: read_value = {24'd0, fabric_gain};
      ADDRESS_FLOOR: read_value = {17'd0, fabric_floor};
      ADDRESS_STATUS: read_value = {28'd0, datapath_reset, mismatch_seen, refused, busy};
      default: read_value = 32'd0;
    endcase
  end

  assign ahb_hrdata = data_read ? read_value : 32'd0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // sample side
  svr_sync u_request_sync (
    .clk(sample_clock),
    .data_in(request),
    .data_out(request_seen)
  );

  // a request raised before a datapath reset can still be seen for a few cycles after it, so req must be
  // seen low once after the reset before a transfer is taken, to avoid replaying a refused realignment
  always_ff @(posedge sample_clock) begin
    if (!sample_rst_n) begin
      request_cleared <= 1'b0;
    end else if (!request_seen) begin
      request_cleared <= 1'b1;
    end
  end

  // the realignment pulse leaves at the first edge that sees the request, whatever the divider phase
  always_ff @(posedge sample_clock) begin
    if (!sample_rst_n) begin
      realign_pulse <= 1'b0;
      realign_sent <= 1'b0;
    end else begin
      realign_pulse <= 1'b0;
      if (request_seen && request_cleared && !acknowledge && !realign_sent) begin
        realign_pulse <= hold_realign;
        realign_sent <= 1'b1;
      end else if (!request_seen) begin
        realign_sent <= 1'b0;
      end
    end
  end

  // the configuration is taken only at sample edges that are not quarter-rate edges, so the tracker
  // reads it at the same quarter edge in the simulated RTL as in the layout
  always_ff @(posedge sample_clock) begin
    if (!sample_rst_n) begin
      acknowledge <= 1'b0;
      track_enable <= 1'b1;
      step <= 3'd3;
      gain <= 8'd16;
      power_floor <= 15'd64;
    end else begin
      if (request_seen && request_cleared && !acknowledge && !quarter_edge) begin
        acknowledge <= 1'b1;
        track_enable <= hold_track_enable;
        step <= hold_step;
        gain <= hold_gain;
        power_floor <= hold_floor;
      end else if (!request_seen && acknowledge) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
