module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // Inputs change this long after the hclk edge, so that no delta-cycle ordering between
  // the bench and the design can move a transfer to a neighbouring edge.
  localparam real DRIVE_NS = 0.1;

  localparam int RESPONSE_OKAY  = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_ANY   = 2;

  typedef enum int { KIND_DUT, KIND_OTHER, KIND_IDLE } kind_t;

  typedef struct {
    kind_t       kind;
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    int          response;   // RESPONSE_*
    logic [31:0] read_mask;  // read data bits compared
    int          waits;      // wait states of the other slave
  } transfer_t;

  int          errors;
  int          completed;

  // Outcome of the last issued sequence, in plan order
  logic [31:0] read_data  [$];
  logic        got_error  [$];

  transfer_t   plan [$];

  logic        other_ready;
  int          other_countdown;

  assign hready = hreadyout & other_ready;

  initial begin
    errors      = 0;
    completed   = 0;
    hsel        = 1'b0;
    haddr       = 12'h000;
    htrans      = IDLE;
    hwrite      = 1'b0;
    hsize       = 3'd2;
    hwdata      = 32'h0;
    other_ready = 1'b1;
  end

  task automatic complain(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns bus: %s", $realtime / 1ns, message);
  endtask

  // PLAN
  task automatic clear();
    plan.delete();
  endtask

  task automatic add(input logic write, input logic [11:0] address, input logic [31:0] data,
                     input int response = RESPONSE_OKAY, input logic [2:0] size = 3'd2,
                     input logic [31:0] read_mask = 32'hFFFF_FFFF);
    transfer_t entry;
    entry.kind      = KIND_DUT;
    entry.write     = write;
    entry.address   = address;
    entry.size      = size;
    entry.data      = data;
    entry.response  = response;
    entry.read_mask = write ? 32'h0 : read_mask;
    entry.waits     = 0;
    plan.push_back(entry);
  endtask

  // A transfer to another slave on the same bus, with its own wait states
  task automatic add_other(input logic write, input int waits);
    transfer_t entry;
    entry.kind      = KIND_OTHER;
    entry.write     = write;
    entry.address   = 12'h5A0;
    entry.size      = 3'd2;
    entry.data      = 32'hDEAD_BEEF;
    entry.response  = RESPONSE_OKAY;
    entry.read_mask = 32'h0;
    entry.waits     = waits;
    plan.push_back(entry);
  endtask

  // An IDLE transfer with the slave selected
  task automatic add_idle();
    transfer_t entry;
    entry.kind      = KIND_IDLE;
    entry.write     = 1'b0;
    entry.address   = 12'h004;
    entry.size      = 3'd2;
    entry.data      = 32'h0;
    entry.response  = RESPONSE_OKAY;
    entry.read_mask = 32'h0;
    entry.waits     = 0;
    plan.push_back(entry);
  endtask

  // DRIVE
  task automatic drive_address(input int index);
    if (index < plan.size()) begin
      hsel   = plan[index].kind != KIND_OTHER;
      haddr  = plan[index].address;
      htrans = plan[index].kind == KIND_IDLE ? IDLE : NONSEQ;
      hwrite = plan[index].write;
      hsize  = plan[index].size;
    end else begin
      hsel   = 1'b0;
      htrans = IDLE;
      hwrite = 1'b0;
    end
  endtask

  task automatic finish_transfer(input int index, input logic error, input logic [31:0] data);
    string name;
    read_data[index] = data;
    got_error[index] = error;
    completed++;
    if (plan[index].kind != KIND_DUT)
      return;
    name = $sformatf("%s 0x%03h size %0d", plan[index].write ? "write" : "read",
                     plan[index].address, plan[index].size);
    if (plan[index].response == RESPONSE_OKAY && error)
      complain($sformatf("%s: ERROR response, OKAY expected", name));
    else if (plan[index].response == RESPONSE_ERROR && !error)
      complain($sformatf("%s: OKAY response, ERROR expected", name));
    else if (!error && !plan[index].write && ((data ^ plan[index].data) & plan[index].read_mask) != 0)
      complain($sformatf("%s: read 0x%08h, expected 0x%08h (mask 0x%08h)", name, data,
                         plan[index].data, plan[index].read_mask));
  endtask

  // ISSUE
  // Runs the plan back to back. The first address phase starts at the next hclk edge, and
  // the task returns just after the edge that completes the last data phase.
  task automatic issue();
    int address_index;
    int data_index;
    logic drive_data;
    logic [31:0] data;
    read_data.delete();
    got_error.delete();
    foreach (plan[index]) begin
      read_data.push_back(32'h0);
      got_error.push_back(1'b0);
    end
    address_index = 0;
    data_index    = -1;

    @(posedge hclk);
    #(DRIVE_NS * 1ns);
    drive_address(0);

    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        complain("fabric reset during a bus sequence");
        #(DRIVE_NS * 1ns);
        drive_address(plan.size());
        other_ready = 1'b1;
        break;
      end

      drive_data = 1'b0;
      if (hready) begin
        if (data_index >= 0)
          finish_transfer(data_index, hresp, hrdata);
        data_index = -1;
        if (address_index >= plan.size()) begin
          #(DRIVE_NS * 1ns);
          break;
        end
        if (plan[address_index].kind != KIND_IDLE) begin
          data_index = address_index;
          drive_data = plan[address_index].write;
          data       = plan[address_index].data;
          if (plan[address_index].kind == KIND_OTHER)
            other_countdown = plan[address_index].waits;
        end
        address_index++;
        #(DRIVE_NS * 1ns);
        if (drive_data)
          hwdata = data;
        if (data_index >= 0 && plan[data_index].kind == KIND_OTHER)
          other_ready = other_countdown == 0;
        drive_address(address_index);
      end else if (other_countdown > 0) begin
        other_countdown--;
        #(DRIVE_NS * 1ns);
        other_ready = other_countdown == 0;
      end
    end
  endtask

  // SINGLE TRANSFERS
  task automatic write(input logic [11:0] address, input logic [31:0] data,
                       input int response = RESPONSE_OKAY, input logic [2:0] size = 3'd2);
    clear();
    add(1'b1, address, data, response, size);
    issue();
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data,
                      input int response = RESPONSE_OKAY, input logic [2:0] size = 3'd2);
    clear();
    add(1'b0, address, 32'h0, response, size, 32'h0);
    issue();
    data = read_data[0];
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    clear();
    add(1'b0, address, expected, RESPONSE_OKAY, 3'd2, mask);
    issue();
  endtask

  // Response of the last single transfer
  function automatic logic last_error();
    return got_error.size() > 0 ? got_error[got_error.size() - 1] : 1'b0;
  endfunction

  // RESPONSE MONITOR
  // The slave has no wait states, so a low hreadyout is always the first ERROR cycle.
  logic data_phase;
  logic error_second;
  int   reset_edges;

  initial begin
    data_phase   = 1'b0;
    error_second = 1'b0;
    reset_edges  = 0;
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      if (reset_edges > 0 && (hreadyout !== 1'b1 || hresp !== 1'b0))
        complain($sformatf("hreadyout %b hresp %b during fabric reset", hreadyout, hresp));
      reset_edges  <= reset_edges + 1;
      data_phase   <= 1'b0;
      error_second <= 1'b0;
    end else begin
      reset_edges <= 0;
      if ($isunknown({hreadyout, hresp}))
        complain($sformatf("hreadyout %b hresp %b unknown", hreadyout, hresp));
      if (data_phase) begin
        if (error_second) begin
          if (!(hreadyout && hresp))
            complain($sformatf("second ERROR cycle shows hreadyout %b hresp %b", hreadyout, hresp));
          error_second <= 1'b0;
        end else if (!hreadyout) begin
          if (!hresp)
            complain("wait state with OKAY");
          error_second <= 1'b1;
        end else if (hresp) begin
          complain("ERROR without its first cycle");
        end
      end else if (!hreadyout || hresp) begin
        complain($sformatf("hreadyout %b hresp %b outside a data phase", hreadyout, hresp));
      end
      if (hready)
        data_phase <= hsel && htrans[1];
    end
  end

endmodule
