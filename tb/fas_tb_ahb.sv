// AHB-Lite master for the management slave
package fas_tb_ahb_pkg;
  import fas_tb_pkg::*;

  function automatic string direction(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  class fas_tb_ahb_transfer;
    bit write;
    int unsigned address;
    int size;
    int unsigned wdata;
    bit other_slave;
    int other_waits;
    bit done;
    bit error;
    bit met_reset;
    int error_cycles;
    int unsigned rdata;
    longint taken;
    longint ended;
    int data_cycles;
  endclass

  // Transfers go out one after another, each address phase overlapping the
  // previous data phase. A transfer marked other_slave addresses another slave
  // on the bus, whose data phase holds hready low for other_waits cycles.
  class fas_tb_ahb;
    fas_tb_random random;
    fas_tb_ahb_transfer queue[$];
    fas_tb_ahb_transfer address_phase;
    fas_tb_ahb_transfer data_phase;
    int other_left;

    function new(longint unsigned seed);
      random = new(seed * 577 + 5);
      address_phase = null;
      data_phase = null;
      other_left = 0;
    endfunction

    function fas_tb_ahb_transfer start(bit write, int unsigned address, int unsigned wdata, int size = 2);
      fas_tb_ahb_transfer transfer;
      transfer = new();
      transfer.write = write;
      transfer.address = address;
      transfer.wdata = wdata;
      transfer.size = size;
      transfer.other_slave = 0;
      transfer.done = 0;
      transfer.error = 0;
      transfer.met_reset = 0;
      transfer.error_cycles = 0;
      transfer.data_cycles = 0;
      queue.push_back(transfer);
      return transfer;
    endfunction

    function fas_tb_ahb_transfer start_other(int waits);
      fas_tb_ahb_transfer transfer;
      transfer = start(0, 32'h4000_0000, 0);
      transfer.other_slave = 1;
      transfer.other_waits = waits;
      return transfer;
    endfunction

    function bit busy();
      return queue.size() > 0 || address_phase != null || data_phase != null;
    endfunction

    // The slave rules are judged only while judge is set (outside reset). A
    // data phase that meets the reset may last any number of cycles.
    function void step(bit judge, logic hreadyout, logic hresp, logic [31:0] hrdata,
                       output logic hsel, output logic [31:0] haddr, output logic [1:0] htrans,
                       output logic hwrite, output logic [2:0] hsize, output logic [31:0] hwdata,
                       output logic hready);
      bit ours;
      ours = 0;
      if (data_phase != null)
        ours = !data_phase.other_slave;

      // slave response in this cycle
      if (judge && $isunknown({hreadyout, hresp}))
        fail("AHB: hreadyout or hresp unknown");
      if (judge && !ours) begin
        if (!hreadyout)
          fail("AHB: hreadyout low with no data phase of this slave");
        if (hresp)
          fail("AHB: hresp high with no data phase of this slave");
      end

      // data phase
      hwdata = 32'(random.next());
      if (data_phase != null) begin
        data_phase.data_cycles++;
        if (data_phase.write)
          hwdata = data_phase.wdata;
        if (data_phase.other_slave) begin
          hready = other_left == 0;
          if (other_left > 0)
            other_left--;
        end else begin
          hready = hreadyout;
          if (!judge)
            data_phase.met_reset = 1;
          if (hresp) begin
            data_phase.error = 1;
            data_phase.error_cycles++;
          end else if (data_phase.error)
            fail($sformatf("AHB: hresp fell inside the ERROR response to address %h",
                           data_phase.address));
          if (hresp && hreadyout && (data_phase.data_cycles != 2 || data_phase.error_cycles != 2))
            fail($sformatf("AHB: ERROR response to address %h lasted %0d cycles with hresp in %0d, not 2",
                           data_phase.address, data_phase.data_cycles, data_phase.error_cycles));

          if (hreadyout && !hresp && !data_phase.met_reset &&
              data_phase.data_cycles != (data_phase.write ? 1 : 2))
            fail($sformatf("AHB: %s of address %h took %0d data cycles, expected %0d",
                           direction(data_phase.write), data_phase.address,
                           data_phase.data_cycles, data_phase.write ? 1 : 2));
          if (hreadyout)
            data_phase.rdata = hrdata;
        end
        if (hready) begin
          data_phase.done = 1;
          data_phase.ended = cycle;
          data_phase = null;
        end
      end else begin
        hready = hreadyout;
      end

      // address phase
      if (address_phase == null && queue.size() > 0)
        address_phase = queue.pop_front();
      hsel = 1'(random.next());
      haddr = 32'(random.next());
      htrans = 2'b00;
      hwrite = 1'(random.next());
      hsize = 3'(random.next());
      if (address_phase != null) begin
        hsel = !address_phase.other_slave;
        haddr = address_phase.address;
        htrans = 2'b10;
        hwrite = address_phase.write;
        hsize = 3'(address_phase.size);
        if (hready) begin
          address_phase.taken = cycle;
          data_phase = address_phase;
          address_phase = null;
          if (data_phase.other_slave)
            other_left = data_phase.other_waits;
        end
      end
    endfunction
  endclass

endpackage
