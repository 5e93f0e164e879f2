module ebp_tb_ahb_master
  import ebp_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready_block,
  input  logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  bit reset_seen;
  int waits;

  task automatic drive_address(input bit write, input logic [31:0] address, input logic [2:0] size);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    hburst = 3'(bench::bus_random());
    hprot = 4'(bench::bus_random());
  endtask

  task automatic drive_idle();
    hsel = 1'b0;
    htrans = 2'b00;
  endtask

  // waits for the edge that takes the address phase
  task automatic address_edge();
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        reset_seen = 1;
        break;
      end
      if (hready) begin
        break;
      end
    end
    ahb_address_ns = $realtime;
  endtask

  // waits for the end of a data phase and takes its response
  task automatic data_phase();
    waits = 0;
    while (!reset_seen) begin
      @(posedge hclk);
      if (!hresetn) begin
        reset_seen = 1;
      end else if (hreadyout) begin
        ahb_response = hresp ? AHB_ERROR : AHB_OKAY;
        ahb_response_data = hrdata;
        break;
      end else begin
        waits++;
        if (waits > 400) begin
          bench::fail($sformatf("AHB transfer to %08h has waited 400 cycles", haddr));
          break;
        end
      end
    end
    ahb_response_waits = waits;
  endtask

  task automatic single();
    if (!ahb_request_immediate) begin
      @(posedge hclk);
      #(AHB_DRIVE_NS);
    end
    if (hresetn !== 1'b1) return;
    drive_address(ahb_request_write, ahb_request_address, ahb_request_size);
    address_edge();
    #(AHB_DRIVE_NS);
    drive_idle();
    hwdata = ahb_request_write ? ahb_request_wdata : 32'(bench::bus_random());
    data_phase();
  endtask

  // IDLE then BUSY with the slave selected, which must give zero-wait OKAY and do nothing
  task automatic idle_busy();
    @(posedge hclk);
    #(AHB_DRIVE_NS);
    drive_address(ahb_request_write, ahb_request_address, 3'd2);
    htrans = 2'b00;
    @(posedge hclk);
    #(AHB_DRIVE_NS);
    hwdata = ahb_request_wdata;
    htrans = 2'b01;
    repeat (2) @(posedge hclk);
    #(AHB_DRIVE_NS);
    drive_idle();
    ahb_response = AHB_OKAY;
  endtask

  // another slave holds HREADY low for three cycles of the address phase
  task automatic held_address();
    @(posedge hclk);
    #(AHB_DRIVE_NS);
    hready_block = 1'b1;
    drive_address(ahb_request_write, ahb_request_address, 3'd2);
    repeat (3) @(posedge hclk);
    #(AHB_DRIVE_NS);
    hready_block = 1'b0;
    address_edge();
    #(AHB_DRIVE_NS);
    drive_idle();
    hwdata = ahb_request_wdata;
    data_phase();
  endtask

  // a write, with the address phase of a read in its data phase
  task automatic pair();
    @(posedge hclk);
    #(AHB_DRIVE_NS);
    drive_address(1'b1, ahb_request_address, 3'd2);
    address_edge();
    #(AHB_DRIVE_NS);
    drive_address(1'b0, ahb_request_second, 3'd2);
    hwdata = ahb_request_wdata;
    data_phase();
    if (ahb_response != AHB_OKAY) begin
      bench::fail("first of two pipelined transfers not answered OKAY");
    end
    #(AHB_DRIVE_NS);
    drive_idle();
    data_phase();
  endtask

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
    hready_block = 1'b0;
    forever begin
      wait (ahb_request);
      reset_seen = 0;
      ahb_response = AHB_ABORTED;
      ahb_response_data = 'x;
      ahb_response_waits = 0;
      case (ahb_request_kind)
        REQUEST_IDLE_BUSY: idle_busy();
        REQUEST_HELD: held_address();
        REQUEST_PAIR: pair();
        default: single();
      endcase
      if (reset_seen) begin
        ahb_response = AHB_ABORTED;
        #(AHB_DRIVE_NS);
        drive_idle();
      end
      ahb_request = 0;
    end
  end

endmodule
