module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [15:0] CTRL_ADDRESS = 16'h0040;

  real skew_ns = 1.0;
  int  timeout_cycles = 4000;
  bit  checking = 0;
  int  errors = 0;
  int  transfers = 0;
  int  last_waits = 0;
  bit  in_data_phase = 0;
  int  reset_cycles = 0;

  // TRANSFER REQUEST
  bit          request = 0;
  bit          request_write = 0;
  logic [15:0] request_address = '0;
  logic [31:0] request_wdata = '0;
  logic [2:0]  request_size = 3'd2;
  logic [31:0] reply_rdata = '0;
  bit          reply_error = 0;
  bit          reply_aborted = 0;
  realtime     aligned_at = -1.0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  function automatic void note(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR: ahb %s at %0t", text, $time);
  endfunction

  task automatic align();
    @(posedge hclk);
    #(skew_ns);
    aligned_at = $realtime;
  endtask

  // TRANSFER SERVER
  // One process makes every transfer, because Verilator copies a task with timing into each place that calls
  // it. A transfer asked for just after a rising edge starts at once; any other waits for the next edge.

  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output bit error, output bit aborted);
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_size = size;
    request = 1;
    wait (!request);
    rdata = reply_rdata;
    error = reply_error;
    aborted = reply_aborted;
  endtask

  initial begin
    int  waits;
    bit  done;
    bit  error_first;
    forever begin
      wait (request);
      if ($realtime != aligned_at)
        align();
      waits = 0;
      done = 0;
      error_first = 0;
      reply_error = 0;
      reply_aborted = 0;
      reply_rdata = '0;

      // ADDRESS PHASE
      hsel = 1'b1;
      haddr = request_address;
      htrans = NONSEQ;
      hwrite = request_write;
      hsize = request_size;
      @(posedge hclk);
      #(skew_ns);

      // DATA PHASE
      hsel = 1'b0;
      htrans = IDLE;
      hwdata = request_write ? request_wdata : 32'h0;
      in_data_phase = 1;
      while (!done && !reply_aborted) begin
        @(negedge hclk);
        if (!hresetn) begin
          reply_aborted = 1;
        end else if (hreadyout) begin
          done = 1;
          reply_error = hresp;
          reply_rdata = hrdata;
          if (hresp && !error_first)
            note($sformatf("ERROR response to %04h without its first cycle", request_address));
          if (!hresp && error_first)
            note($sformatf("ERROR response to %04h ended with OKAY", request_address));
        end else begin
          waits++;
          if (hresp) begin
            if (error_first)
              note($sformatf("ERROR response to %04h longer than two cycles", request_address));
            error_first = 1;
          end else if (error_first) begin
            note($sformatf("ERROR response to %04h broken by a wait state", request_address));
          end
          if (waits > timeout_cycles) begin
            note($sformatf("no response to %04h after %0d cycles", request_address, waits));
            reply_aborted = 1;
          end
        end
      end
      in_data_phase = 0;
      last_waits = waits;
      transfers++;
      align();
      request = 0;
    end
  end

  // IDLE or BUSY transfers with the slave selected take zero-wait OKAY.
  task automatic quiet_transfers(input logic [1:0] kind, input int cycles);
    hsel = 1'b1;
    haddr = CTRL_ADDRESS;
    htrans = kind;
    hwrite = 1'b0;
    hsize = 3'd2;
    repeat (cycles) begin
      @(negedge hclk);
      if (!hreadyout || hresp)
        note($sformatf("%s transfer was not answered with a zero-wait OKAY", kind == BUSY ? "BUSY" : "IDLE"));
      @(posedge hclk);
      #(skew_ns);
    end
    hsel = 1'b0;
    htrans = IDLE;
  endtask

  // A NONSEQ write with HSEL low must be ignored.
  task automatic unselected_write(input logic [15:0] address, input logic [31:0] wdata);
    hsel = 1'b0;
    haddr = address;
    htrans = NONSEQ;
    hwrite = 1'b1;
    hsize = 3'd2;
    @(posedge hclk);
    #(skew_ns);
    htrans = IDLE;
    hwdata = wdata;
    repeat (2) begin
      @(negedge hclk);
      if (!hreadyout || hresp)
        note("slave answered a transfer that did not select it");
      @(posedge hclk);
      #(skew_ns);
    end
  endtask

  // RESET RESPONSE
  always @(negedge hclk) begin
    if (!hresetn) begin
      reset_cycles <= reset_cycles + 1;
      if (checking && reset_cycles >= 1 && (!hreadyout || hresp))
        note("HREADYOUT low or HRESP set during ahb_hresetn");
    end else begin
      reset_cycles <= 0;
    end
  end

endmodule
