module axi_slave_memory
  import nowra_bench_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  longint       core_cycle,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [255:0] wdata,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  typedef struct {
    logic [31:0] address;
    int          length;
    int          number;
    longint      ready_at;
  } burst_t;

  typedef struct {
    logic [1:0] resp;
    longint     due;
  } response_t;

  // SETTINGS
  bit           checking = 0;
  int           aw_percent = 100;
  int           w_percent = 100;
  int           ar_percent = 100;
  int           r_percent = 100;
  int           b_delay = 2;
  int           r_delay = 2;
  bit           stall_aw = 0;
  bit           stall_ar = 0;
  bit           inject = 0;
  bit           check_addresses = 0;
  logic [31:0]  slverr_base = '0;      // bursts and beats from here up to slverr_limit answer SLVERR
  logic [31:0]  slverr_limit = '0;
  int           cfg_length = 0;
  logic [31:0]  cfg_wbase = '0;
  logic [31:0]  cfg_rbase = '0;
  int           cfg_wregion = 0;
  int           cfg_rregion = 0;
  logic [255:0] seed = '0;
  bit           seed_valid = 0;
  int           w_stall_burst = -1;    // write burst (by number) held in one long wready stall
  int           w_stall_beat = 0;
  int           w_stall_cycles = 0;
  longint       no_new_after = 64'h7FFF_FFFF_FFFF_FFFF;
  logic [31:0]  lfsr = 32'h1357_9BDF;

  // MEMORY, BY BEAT ADDRESS
  logic [255:0] memory [int unsigned];

  // STATE
  burst_t    aw_queue [$];
  burst_t    ar_queue [$];
  response_t b_queue [$];
  int        w_beat = 0;
  int        r_beat = 0;
  int        outstanding_w = 0;
  int        outstanding_r = 0;
  longint    mem_cycle = 0;
  int        up_cycles = 0;
  int        down_cycles = 0;
  int        w_stall_left = 0;

  // COUNTS SINCE A MEMORY RESET
  int aw_number = 0;
  int ar_number = 0;

  // COUNTS SINCE A MEMORY RESET OR SIG_CLEAR
  int          b_count = 0;
  int          b_errors = 0;
  int          r_bursts = 0;
  int          r_beats = 0;
  int          r_error_beats = 0;
  logic [63:0] signature [4];

  // RECORDS
  int     errors = 0;
  int     aw_during_stall = 0;
  bit     measuring = 0;
  longint w_measured = 0;
  longint w_first = -1;
  longint w_last = -1;
  longint r_measured = 0;
  longint r_first = -1;
  longint r_last = -1;
  longint aw_starts [$];               // core cycle in which each new AW was first presented
  longint ar_starts [$];

  bit          prev_awvalid = 0;
  bit          prev_awready = 0;
  logic [31:0] prev_awaddr = '0;
  logic [7:0]  prev_awlen = '0;
  bit          prev_wvalid = 0;
  bit          prev_wready = 0;
  logic [255:0] prev_wdata = '0;
  bit          prev_wlast = 0;
  bit          prev_arvalid = 0;
  bit          prev_arready = 0;
  logic [31:0] prev_araddr = '0;
  logic [7:0]  prev_arlen = '0;

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    arready = 1'b0;
    bvalid = 1'b0;
    bresp = 2'b00;
    rvalid = 1'b0;
    rdata = '0;
    rresp = 2'b00;
    rlast = 1'b0;
    clear_counters();
  end

  function automatic void note(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR: axi %s (clk_mem cycle %0d)", text, mem_cycle);
  endfunction

  function automatic void clear_counters();
    b_count = 0;
    b_errors = 0;
    r_bursts = 0;
    r_beats = 0;
    r_error_beats = 0;
    foreach (signature[index])
      signature[index] = '0;
  endfunction

  function automatic void erase(logic [31:0] base, int beats);
    for (int beat = 0; beat < beats; beat++)
      memory.delete((base + 32'(32 * beat)) >> 5);
  endfunction

  function automatic logic [255:0] read_word(logic [31:0] address);
    if (memory.exists(address >> 5))
      return memory[address >> 5];
    return memory_init(address);
  endfunction

  function automatic bit idle();
    return aw_queue.size() == 0 && ar_queue.size() == 0 && b_queue.size() == 0 && !bvalid && !rvalid
           && outstanding_w == 0 && outstanding_r == 0;
  endfunction

  function automatic logic [1:0] region_response(logic [31:0] address);
    return address >= slverr_base && address < slverr_limit ? 2'b10 : 2'b00;
  endfunction

  function automatic bit chance(int percent);
    lfsr = lfsr_next(lfsr);
    return int'(lfsr[6:0]) < percent * 128 / 100;
  endfunction

  function automatic void check_burst(string kind, logic [31:0] address, logic [7:0] length, int number,
                                      logic [31:0] base, int region);
    logic [31:0] expected;
    int          bytes;
    bytes = (int'(length) + 1) * 32;
    if (address[4:0] != 0 || address % bytes != 0)
      note($sformatf("%s address %08h not aligned to its %0d-byte burst", kind, address, bytes));
    if (address[11:0] + bytes > 4096)
      note($sformatf("%s burst at %08h crosses 4 KB", kind, address));
    if (!check_addresses)
      return;
    if (int'(length) != cfg_length)
      note($sformatf("%s length %0d, expected %0d", kind, length, cfg_length));
    expected = {base[31:12], 12'h0} + 32'((number % (region + 1)) * (cfg_length + 1) * 32);
    if (address != expected)
      note($sformatf("%s burst %0d at %08h, expected %08h", kind, number, address, expected));
  endfunction

  always @(posedge clk) begin
    burst_t      burst;
    response_t   response;
    logic [31:0] address;
    logic [1:0]  resp;
    logic [255:0] data;
    int          gap;

    mem_cycle++;
    if (!rst_n) begin
      // RESET, FROM mem_rst_n AS THE DESIGN'S OWN
      down_cycles++;
      up_cycles = 0;
      if (checking && down_cycles >= 4 && (awvalid || wvalid || arvalid || bready || rready))
        note("valid or ready high while mem_rst_n is low");
      aw_queue.delete();
      ar_queue.delete();
      b_queue.delete();
      w_beat = 0;
      r_beat = 0;
      outstanding_w = 0;
      outstanding_r = 0;
      aw_number = 0;
      ar_number = 0;
      w_stall_left = 0;
      clear_counters();
      prev_awvalid = 0;
      prev_wvalid = 0;
      prev_arvalid = 0;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
    end else begin
      down_cycles = 0;
      up_cycles++;
      if (checking && up_cycles >= 5 && (!bready || !rready))
        note("bready or rready low outside reset");

      // HANDSHAKE RULES
      if (checking && up_cycles >= 2) begin
        if (prev_awvalid && !prev_awready && (!awvalid || awaddr != prev_awaddr || awlen != prev_awlen))
          note("AW dropped or changed before awready");
        if (prev_wvalid && !prev_wready && (!wvalid || wdata != prev_wdata || wlast != prev_wlast))
          note("W dropped or changed before wready");
        if (prev_arvalid && !prev_arready && (!arvalid || araddr != prev_araddr || arlen != prev_arlen))
          note("AR dropped or changed before arready");
      end
      if (awvalid && !(prev_awvalid && !prev_awready)) begin
        aw_starts.push_back(core_cycle - 1);
        if (core_cycle - 1 > no_new_after)
          note("new AW after the core domain went into reset");
      end
      if (checking && wvalid && aw_queue.size() == 0 && !awvalid)
        note("W beat presented before its AW");
      if (arvalid && !(prev_arvalid && !prev_arready)) begin
        ar_starts.push_back(core_cycle - 1);
        if (core_cycle - 1 > no_new_after)
          note("new AR after the core domain went into reset");
      end

      // WRITE ADDRESS
      if (awvalid && awready) begin
        check_burst("AW", awaddr, awlen, aw_number, cfg_wbase, cfg_wregion);
        burst.address = awaddr;
        burst.length = int'(awlen);
        burst.number = aw_number;
        burst.ready_at = 0;
        aw_queue.push_back(burst);
        aw_number++;
        outstanding_w++;
        if (outstanding_w > 4)
          note("more than four write bursts outstanding");
        if (w_stall_left > 0)
          aw_during_stall++;
      end

      // WRITE DATA
      if (wvalid && wready) begin
        if (aw_queue.size() == 0) begin
          note("W beat with no write address before it");
        end else begin
          address = aw_queue[0].address + 32'(32 * w_beat);
          if (seed_valid && wdata != write_beat(seed, address))
            note($sformatf("write data at %08h differs from the seed's", address));
          memory[address >> 5] = wdata;
          if (wlast != (w_beat == aw_queue[0].length))
            note($sformatf("wlast %0d on beat %0d of %0d", wlast, w_beat, aw_queue[0].length + 1));
          if (measuring) begin
            w_measured++;
            if (w_first < 0)
              w_first = mem_cycle;
            w_last = mem_cycle;
          end
          w_beat++;
          if (aw_queue[0].number == w_stall_burst && w_beat == w_stall_beat)
            w_stall_left = w_stall_cycles;
          if (w_beat > aw_queue[0].length) begin
            response.resp = inject ? write_response(aw_queue[0].address) : region_response(aw_queue[0].address);
            response.due = mem_cycle + b_delay;
            b_queue.push_back(response);
            void'(aw_queue.pop_front());
            w_beat = 0;
          end
        end
      end

      // WRITE RESPONSE
      if (bvalid && bready) begin
        b_count++;
        if (bresp != 2'b00)
          b_errors++;
        outstanding_w--;
        void'(b_queue.pop_front());
      end

      // READ ADDRESS
      if (arvalid && arready) begin
        check_burst("AR", araddr, arlen, ar_number, cfg_rbase, cfg_rregion);
        burst.address = araddr;
        burst.length = int'(arlen);
        burst.number = ar_number;
        burst.ready_at = mem_cycle + r_delay;
        ar_queue.push_back(burst);
        ar_number++;
        outstanding_r++;
        if (outstanding_r > 4)
          note("more than four read bursts outstanding");
      end

      // READ DATA
      if (rvalid && rready) begin
        for (int index = 0; index < 4; index++)
          signature[index] = signature_step(signature[index], rdata[64 * index +: 64]);
        r_beats++;
        if (rresp != 2'b00)
          r_error_beats++;
        if (measuring) begin
          r_measured++;
          if (r_first < 0)
            r_first = mem_cycle;
          r_last = mem_cycle;
        end
        r_beat++;
        if (rlast) begin
          void'(ar_queue.pop_front());
          r_beat = 0;
          r_bursts++;
          outstanding_r--;
        end
      end

      // NEXT CYCLE
      awready <= !stall_aw && chance(aw_percent);
      if (w_stall_left > 0) begin
        w_stall_left--;
        wready <= 1'b0;
      end else begin
        wready <= chance(w_percent) && aw_queue.size() > 0;
      end
      arready <= !stall_ar && chance(ar_percent);
      if (b_queue.size() > 0 && b_queue[0].due <= mem_cycle) begin
        bvalid <= 1'b1;
        bresp <= b_queue[0].resp;
      end else begin
        bvalid <= 1'b0;
      end
      if (rvalid && !rready) begin
        rvalid <= 1'b1;
      end else if (ar_queue.size() > 0 && ar_queue[0].ready_at <= mem_cycle && chance(r_percent)) begin
        address = ar_queue[0].address + 32'(32 * r_beat);
        rvalid <= 1'b1;
        rdata <= read_word(address);
        rresp <= inject ? read_response(address) : region_response(address);
        rlast <= r_beat == ar_queue[0].length;
      end else begin
        rvalid <= 1'b0;
      end
    end

    prev_awvalid = awvalid;
    prev_awready = awready;
    prev_awaddr = awaddr;
    prev_awlen = awlen;
    prev_wvalid = wvalid;
    prev_wready = wready;
    prev_wdata = wdata;
    prev_wlast = wlast;
    prev_arvalid = arvalid;
    prev_arready = arready;
    prev_araddr = araddr;
    prev_arlen = arlen;
  end

endmodule
