// Top-level unit test harness

`timescale 1ns/1ps

module top_harness;

  aarhus_eq_tb bench ();

  // Power-up state of the AXI slave and its reset synchronizer. The
  // synchronizer starts released, so the slave keeps this state until a
  // reset reaches it.
  string start;

  initial begin
    if ($value$plusargs("start=%s", start)) begin
      bench.dut.u_axi_reset_sync.sync_first = 1'b1;
      bench.dut.u_axi_reset_sync.sync_second = 1'b1;
      bench.dut.u_axi_slave.s_axi_awready = 1'b0;
      bench.dut.u_axi_slave.s_axi_wready = 1'b0;
      bench.dut.u_axi_slave.s_axi_arready = 1'b0;
      bench.dut.u_axi_slave.s_axi_bvalid = 1'b0;
      bench.dut.u_axi_slave.s_axi_rvalid = 1'b0;
      case (start)
        "idle_ready": begin
          bench.dut.u_axi_slave.state = 3'd0;
          bench.dut.u_axi_slave.s_axi_awready = 1'b1;
          bench.dut.u_axi_slave.s_axi_wready = 1'b1;
        end
        "write_response": begin
          bench.dut.u_axi_slave.state = 3'd4;
          bench.dut.u_axi_slave.s_axi_bvalid = 1'b1;
        end
        "read_response": begin
          bench.dut.u_axi_slave.state = 3'd5;
          bench.dut.u_axi_slave.s_axi_rvalid = 1'b1;
        end
        default: begin
          $display("BENCH FAIL unknown power-up state %s", start);
          $finish;
        end
      endcase
      $display("power-up state of the AXI slave: %s", start);
    end
  end

endmodule
