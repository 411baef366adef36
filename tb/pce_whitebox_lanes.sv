`timescale 1ns/1ps

// White-box watchers on the lane ports, and the accesses that the frame_access run presents there
module pce_whitebox_lanes (
    input logic   clk,
    input longint edge_count
);

    import pce_model_pkg::*;
    import pce_stimulus_pkg::*;
    import pce_whitebox_pkg::*;

    initial lane_watchers_expected = LANES;

    // present one access at a lane's ports for the cycle that ends at the next edge
    task automatic present(int lane, bit write, bit [13:0] address, bit [15:0] data);
        case (lane)
            0: begin
                pce_tb.dut.u_cfg_loader.cfg_valid[0] = 1'b1;
                pce_tb.dut.u_cfg_loader.g_port[0].port_write = write;
                pce_tb.dut.u_cfg_loader.g_port[0].port_addr = address;
                pce_tb.dut.u_cfg_loader.g_port[0].port_wdata = data;
            end
            1: begin
                pce_tb.dut.u_cfg_loader.cfg_valid[1] = 1'b1;
                pce_tb.dut.u_cfg_loader.g_port[1].port_write = write;
                pce_tb.dut.u_cfg_loader.g_port[1].port_addr = address;
                pce_tb.dut.u_cfg_loader.g_port[1].port_wdata = data;
            end
            2: begin
                pce_tb.dut.u_cfg_loader.cfg_valid[2] = 1'b1;
                pce_tb.dut.u_cfg_loader.g_port[2].port_write = write;
                pce_tb.dut.u_cfg_loader.g_port[2].port_addr = address;
                pce_tb.dut.u_cfg_loader.g_port[2].port_wdata = data;
            end
            default: begin
                pce_tb.dut.u_cfg_loader.cfg_valid[3] = 1'b1;
                pce_tb.dut.u_cfg_loader.g_port[3].port_write = write;
                pce_tb.dut.u_cfg_loader.g_port[3].port_addr = address;
                pce_tb.dut.u_cfg_loader.g_port[3].port_wdata = data;
            end
        endcase
    endtask

    // The top never presents these accesses, so the bench writes them into the top's lane port
    // registers, which drive the lane ports without logic between, for one cycle. The valid
    // register takes its own value again at the next edge. A force on the port nets is not used,
    // because the simulator lets a forced expression lag behind registers on gated clocks.
    initial begin
        string test_name;
        lane_force_t plan[$];
        lane_force_t access;
        longint at[$];
        longint cycle;
        if ($value$plusargs("test=%s", test_name) && test_name == "frame_access") begin
            wait (pce_tb.epoch_open);

            // Sorted in time. Plan slot j is pin slot epoch_first - 1 + j.
            foreach (pce_tb.stimulus.lane_forces[i]) begin
                access = pce_tb.stimulus.lane_forces[i];
                cycle = pce_tb.epoch_first - 1 + access.frame_slot + LANE_START + access.offset;
                at.push_back(cycle);
                plan.push_back(access);
                for (int j = at.size() - 1; j > 0 && at[j] < at[j - 1]; j--) begin
                    cycle = at[j];
                    at[j] = at[j - 1];
                    at[j - 1] = cycle;
                    access = plan[j];
                    plan[j] = plan[j - 1];
                    plan[j - 1] = access;
                end
            end

            foreach (plan[i]) begin
                while (edge_count < at[i] - 1) @(negedge clk);
                if (edge_count != at[i] - 1) $error("the forced accesses of the run are too close to present in turn");
                if (pce_tb.dut.u_cfg_loader.cfg_valid[plan[i].lane] !== 1'b0)
                    $error("the top presents an access to lane %0d in the cycle of a forced one", plan[i].lane);
                present(plan[i].lane, plan[i].write, plan[i].address, plan[i].data);
                pce_tb.model.lane_access(at[i], plan[i].lane, plan[i].write, plan[i].address, plan[i].data);
                @(negedge clk);
            end
        end
    end

endmodule

bind pce_lane pce_lane_watch u_whitebox_ports (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_sof    (in_sof),
    .res_valid (res_valid),
    .res_sof   (res_sof),
    .res_data  (res_data),
    .cfg_valid (cfg_valid),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .rb_valid  (rb_valid),
    .rb_data   (rb_data),
    .err_shift (err_shift),
    .err_out   (err_out),
    .err_flag  (err_flag)
);

bind pce_tb pce_whitebox_lanes u_whitebox_lanes (
    .clk        (clk),
    .edge_count (edge_count)
);
