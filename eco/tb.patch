diff -ruN a/tb/dmc_apb_driver.sv b/tb/dmc_apb_driver.sv
--- a/tb/dmc_apb_driver.sv
+++ b/tb/dmc_apb_driver.sv
@@ -48,6 +48,43 @@
     psel <= 1'b0;
     penable <= 1'b0;
     transfers++;
+    judge(write, addr, data, read_data, error);
+  endtask
+
+  // Report each transfer to the register model
+  function automatic void judge(bit write, bit [11:0] addr, bit [31:0] data, bit [31:0] read_data, bit error);
+    if (model != null && presetn === 1'b1)
+      model.apb_transfer(write, addr, data, read_data, error);
+  endfunction
+
+  // Write twice back to back, with the second setup phase right after the first access phase. Change the inputs
+  // 1 ns after that edge, as a master's outputs would, because registers behind clock gates see the edge a delta
+  // later and would otherwise take the second address and data into the first write.
+  task automatic write_pair(input bit [11:0] first_addr, input bit [31:0] first_data, input bit [11:0] second_addr,
+                            input bit [31:0] second_data, output bit first_error, output bit second_error);
+    @(posedge pclk);
+    psel <= 1'b1;
+    penable <= 1'b0;
+    pwrite <= 1'b1;
+    paddr <= first_addr;
+    pwdata <= first_data;
+    @(posedge pclk);
+    penable <= 1'b1;
+    @(posedge pclk);
+    first_error = pslverr;
+    judge(1'b1, first_addr, first_data, 32'h0, first_error);
+    #1;
+    penable <= 1'b0;
+    paddr <= second_addr;
+    pwdata <= second_data;
+    @(posedge pclk);
+    penable <= 1'b1;
+    @(posedge pclk);
+    second_error = pslverr;
+    psel <= 1'b0;
+    penable <= 1'b0;
+    transfers += 2;
+    judge(1'b1, second_addr, second_data, 32'h0, second_error);
   endtask
 
 endmodule
diff -ruN a/tb/dmc_bench_pkg.sv b/tb/dmc_bench_pkg.sv
--- a/tb/dmc_bench_pkg.sv
+++ b/tb/dmc_bench_pkg.sv
@@ -25,9 +25,13 @@
   localparam bit [11:0] REG_FAULT_CLEAR = 12'h014;
   localparam bit [11:0] REG_SKIP_ADDR = 12'h018;
   localparam bit [11:0] REG_TABLE0 = 12'h020;
+  localparam bit [11:0] REG_LOCK = 12'h034;
 
   localparam bit [31:0] ID_VALUE = 32'h444D4331;
   localparam bit [31:0] CONFIG_RESET = 32'h0021100A;
+  localparam bit [31:0] CONFIG_FIELDS = 32'h003F3F3F;
+  localparam bit [31:0] TABLE_FIELDS = 32'h77777777;
+  localparam bit [31:0] TABLE_RESET [4] = '{32'h21043210, 32'h66666653, 32'h66666666, 32'h66666666};
   localparam int RD_OPEN_RESET = 16;
   localparam int RD_CLOSE_RESET = 33;
 
diff -ruN a/tb/dmc_reference_model.sv b/tb/dmc_reference_model.sv
--- a/tb/dmc_reference_model.sv
+++ b/tb/dmc_reference_model.sv
@@ -157,6 +157,18 @@
     bit schedule_debug;
     bit trace;
 
+    // Register model
+    bit [31:0] master_config;
+    bit [31:0] master_table [4];
+    bit [31:0] client_enable;
+    int lock_value;
+    bit lock_clearing;
+    realtime lock_clear_time;
+    bit mem_ready_seen;
+    realtime mem_release_time;
+    realtime registers_from;
+    int apb_checked;
+
     // Slot use
     realtime use_from;
     realtime use_to;
@@ -171,6 +183,12 @@
       use_from = 1.0e12;
       use_to = 0.0;
       commit_last_grid = -1;
+      registers_reset();
+      registers_from = 1.0e12;
+      mem_ready_seen = 1'b0;
+      mem_release_time = 1.0e12;
+      lock_clear_time = 0.0;
+      apb_checked = 0;
     endfunction
 
     function void error(string message);
@@ -383,6 +401,18 @@
       return position;
     endfunction
 
+    // Return the table that every guess runs, or null
+    function slot_table settled_table();
+      slot_table running;
+      if (hypotheses.size() == 0)
+        return null;
+      running = hypotheses[0].segment_table[hypotheses[0].segment_table.size() - 1];
+      foreach (hypotheses[i])
+        if (hypotheses[i].segment_table[hypotheses[i].segment_table.size() - 1] != running)
+          return null;
+      return running;
+    endfunction
+
     function bit table_switch_since(int grid);
       foreach (hypotheses[i])
         if (hypotheses[i].last_switch() > grid)
@@ -780,6 +810,7 @@
     endfunction
 
     function void mem_reset_asserted();
+      lock_memory_reset();
       process();
       if (observations.size() > 0)
         note($sformatf("%0d slots before the memory reset were not attributed", observations.size()));
@@ -812,6 +843,150 @@
     endfunction
 
     // ------------------------------------------------------------------
+    // Registers
+
+    function void registers_reset();
+      master_config = CONFIG_RESET;
+      foreach (master_table[i])
+        master_table[i] = TABLE_RESET[i];
+      client_enable = 32'hF;
+      lock_value = 0;
+      lock_clearing = 1'b0;
+    endfunction
+
+    // Restore the registers, and judge no transfer until the release settles
+    function void apb_reset_asserted();
+      registers_reset();
+      registers_from = 1.0e12;
+    endfunction
+
+    function void apb_reset_released(realtime settle);
+      registers_from = $realtime + settle;
+    endfunction
+
+    // Clear LOCK once mem_ready has fallen in the APB domain. It may still read 1 for a few pclk cycles.
+    function void lock_memory_reset();
+      mem_ready_seen = 1'b0;
+      mem_release_time = 1.0e12;
+      lock_clear_time = $realtime + 120.0;
+      if (lock_value != 0) begin
+        lock_value = -1;
+        lock_clearing = 1'b1;
+      end
+    endfunction
+
+    function void mem_reset_released();
+      mem_release_time = $realtime;
+    endfunction
+
+    // Return LOCK, or -1 while it may be either
+    function int lock_now();
+      if (lock_clearing && $realtime >= lock_clear_time) begin
+        lock_clearing = 1'b0;
+        lock_value = 0;
+      end
+      return lock_value;
+    endfunction
+
+    // Return mem_ready as the APB side sees it, or -1 while unknown
+    function int mem_ready_now();
+      if (mem_ready_seen)
+        return 1;
+      if ($realtime >= lock_clear_time && $realtime < mem_release_time + 150000.0)
+        return 0;
+      return -1;
+    endfunction
+
+    function bit refused_while_locked(bit [11:0] word_addr);
+      return word_addr == REG_CONFIG || word_addr == REG_COMMIT || (word_addr >= REG_TABLE0 && word_addr <= REG_TABLE0 + 12'hC);
+    endfunction
+
+    function string register_name(bit [11:0] word_addr);
+      case (word_addr)
+        REG_ID: return "ID";
+        REG_CONFIG: return "CONFIG";
+        REG_CLIENT_ENABLE: return "CLIENT_ENABLE";
+        REG_COMMIT: return "COMMIT";
+        REG_STATUS: return "STATUS";
+        REG_FAULT_CLEAR: return "FAULT_CLEAR";
+        REG_SKIP_ADDR: return "SKIP_ADDR";
+        REG_TABLE0, REG_TABLE0 + 12'h4, REG_TABLE0 + 12'h8, REG_TABLE0 + 12'hC:
+          return $sformatf("TABLE%0d", (word_addr - REG_TABLE0) / 4);
+        REG_LOCK: return "LOCK";
+        default: return $sformatf("unmapped 0x%03h", word_addr);
+      endcase
+    endfunction
+
+    // Judge one completed transfer
+    function void apb_transfer(bit write, bit [11:0] addr, bit [31:0] write_data, bit [31:0] read_data, bit slave_error);
+      bit [11:0] word_addr;
+      int lock;
+      string what;
+      if ($realtime < registers_from)
+        return;
+      apb_checked++;
+      word_addr = {addr[11:2], 2'b00};
+      what = register_name(word_addr);
+      lock = lock_now();
+      if (write) begin
+        if (refused_while_locked(word_addr)) begin
+          if (lock == 1 && !slave_error)
+            error($sformatf("APB write of 0x%08h to %s completed without pslverr while LOCK is 1", write_data, what));
+          else if (!slave_error && word_addr == REG_CONFIG)
+            master_config = write_data & CONFIG_FIELDS;
+          else if (!slave_error && word_addr != REG_COMMIT)
+            master_table[(word_addr - REG_TABLE0) / 4] = write_data & TABLE_FIELDS;
+          return;
+        end
+        case (word_addr)
+          REG_CLIENT_ENABLE, REG_FAULT_CLEAR, REG_LOCK: begin
+            if (slave_error)
+              error($sformatf("APB write of 0x%08h to %s completed with pslverr", write_data, what));
+            else if (word_addr == REG_CLIENT_ENABLE)
+              client_enable = write_data & 32'hF;
+            else if (word_addr == REG_LOCK && write_data[0] && lock != 1)
+              lock_value = mem_ready_now() == 1 ? 1 : mem_ready_now() == 0 ? 0 : -1;
+          end
+          default:
+            if (!slave_error)
+              error($sformatf("APB write of 0x%08h to %s, which is read-only or unmapped, completed without pslverr",
+                              write_data, what));
+        endcase
+        return;
+      end
+      case (word_addr)
+        REG_ID:
+          if (read_data != ID_VALUE)
+            error($sformatf("APB read of ID gave 0x%08h", read_data));
+        REG_STATUS:
+          if (read_data[STATUS_MEM_READY] && $realtime > lock_clear_time)
+            mem_ready_seen = 1'b1;
+        REG_SKIP_ADDR: ;
+        REG_CONFIG:
+          if (read_data != master_config)
+            error($sformatf("APB read of CONFIG gave 0x%08h, the register model holds 0x%08h", read_data, master_config));
+        REG_CLIENT_ENABLE:
+          if (read_data != client_enable)
+            error($sformatf("APB read of CLIENT_ENABLE gave 0x%08h, the register model holds 0x%08h", read_data,
+                            client_enable));
+        REG_TABLE0, REG_TABLE0 + 12'h4, REG_TABLE0 + 12'h8, REG_TABLE0 + 12'hC:
+          if (read_data != master_table[(word_addr - REG_TABLE0) / 4])
+            error($sformatf("APB read of %s gave 0x%08h, the register model holds 0x%08h", what, read_data,
+                            master_table[(word_addr - REG_TABLE0) / 4]));
+        REG_LOCK: begin
+          if (read_data[31:1] != 31'd0 || (lock != -1 && read_data[0] != lock[0]))
+            error($sformatf("APB read of LOCK gave 0x%08h, the register model holds %s", read_data,
+                            lock == -1 ? string'("0 or 1") : $sformatf("%0d", lock)));
+          else if (lock == -1 && !lock_clearing)
+            lock_value = read_data[0];
+        end
+        default:
+          if (read_data != 32'h0)
+            error($sformatf("APB read of %s gave 0x%08h, expected 0", what, read_data));
+      endcase
+    endfunction
+
+    // ------------------------------------------------------------------
     // Queries and the final report
 
     function bit client_idle(int client);
diff -ruN a/tb/hornblende_dmc_tb.sv b/tb/hornblende_dmc_tb.sv
--- a/tb/hornblende_dmc_tb.sv
+++ b/tb/hornblende_dmc_tb.sv
@@ -410,6 +410,193 @@
   end
 
   // ------------------------------------------------------------------
+  // Command pins during a memory reset
+
+  localparam int PINS_OFF = 0;
+  localparam int PINS_IN_RESET = 1;
+  localparam int PINS_RELEASED = 2;
+  localparam int PINS_NOP = 3;
+  localparam int PINS_DONE = 4;
+
+  bit pins_check_on = 1'b0;
+  int pins_state = PINS_OFF;
+  int pins_rising_edges;
+  int pins_nop_edge;
+  int pins_resets_checked;
+  int pins_edges_checked;
+
+  function automatic bit pins_at_reset_levels();
+    return dram_cke === 1'b0 && dram_cs_n === 1'b1 && {dram_ras_n, dram_cas_n, dram_we_n} === 3'b111 &&
+           dram_ba === 2'b00 && dram_a === 13'h0000 && dram_ck === 1'b0 && dram_ck_n === 1'b1;
+  endfunction
+
+  function automatic bit pins_nop();
+    return dram_cke === 1'b1 && dram_cs_n === 1'b0 && {dram_ras_n, dram_cas_n, dram_we_n} === 3'b111;
+  endfunction
+
+  function automatic string pins_image();
+    return $sformatf("cke %b cs_n %b ras_n %b cas_n %b we_n %b ba %b a 0x%04h ck %b ck_n %b", dram_cke, dram_cs_n,
+                     dram_ras_n, dram_cas_n, dram_we_n, dram_ba, dram_a, dram_ck, dram_ck_n);
+  endfunction
+
+  always @(negedge mem_rst_n) begin
+    if (pins_check_on) begin
+      pins_state = PINS_IN_RESET;
+      #0.1;
+      if (!pins_at_reset_levels())
+        fail($sformatf("0.1 ns after the assertion of mem_rst_n the command pins are not at their reset levels: %s",
+                       pins_image()));
+    end
+  end
+
+  always @(posedge mem_rst_n)
+    if (pins_state == PINS_IN_RESET) begin
+      pins_state = PINS_RELEASED;
+      pins_rising_edges = 0;
+    end
+
+  // Judge the levels that each clk_mem edge leaves on the pins
+  always @(clk_mem) begin
+    bit rising;
+    rising = clk_mem === 1'b1;
+    #0.1;
+    case (pins_state)
+      PINS_IN_RESET: begin
+        pins_edges_checked++;
+        if (!pins_at_reset_levels()) begin
+          fail($sformatf("clk_mem edge during the memory reset: command pins not at their reset levels, %s", pins_image()));
+          pins_state = PINS_DONE;
+        end
+      end
+      PINS_RELEASED: begin
+        pins_edges_checked++;
+        if (rising)
+          pins_rising_edges++;
+        if (rising && pins_nop() && pins_rising_edges >= 3) begin
+          pins_state = PINS_NOP;
+          pins_nop_edge = pins_rising_edges;
+          pins_resets_checked++;
+          progress($sformatf("first command after the memory reset, a NOP with cke 1, at rising clk_mem edge %0d after the release",
+                             pins_rising_edges));
+        end
+        else if (!pins_at_reset_levels()) begin
+          fail($sformatf("%s clk_mem edge after rising edge %0d of the memory reset release: %s, expected the reset levels until the NOP at the third rising edge",
+                         rising ? "rising" : "falling", pins_rising_edges, pins_image()));
+          pins_state = PINS_DONE;
+        end
+        else if (rising && pins_rising_edges >= 4) begin
+          fail($sformatf("no NOP with cke 1 at rising clk_mem edge %0d after the memory reset release", pins_rising_edges));
+          pins_state = PINS_DONE;
+        end
+      end
+      PINS_NOP: begin
+        if (rising)
+          pins_rising_edges++;
+        if (rising && pins_rising_edges == pins_nop_edge + 1 && dram_ck !== 1'b1)
+          fail("dram_ck does not rise at the clk_mem edge after the first NOP");
+        if (dram_cke !== 1'b1) begin
+          fail($sformatf("cke fell after the first NOP of the initialization: %s", pins_image()));
+          pins_state = PINS_DONE;
+        end
+        else if (dram_cs_n === 1'b0 && {dram_ras_n, dram_cas_n, dram_we_n} !== 3'b111)
+          pins_state = PINS_DONE;
+        else if (dram_cs_n !== 1'b0) begin
+          fail($sformatf("the initialization deselects the devices before its first command, expected NOPs: %s", pins_image()));
+          pins_state = PINS_DONE;
+        end
+      end
+      default: ;
+    endcase
+  end
+
+  // ------------------------------------------------------------------
+  // Frame phase after initialization
+
+  localparam int PHASE_OFF = 0;
+  localparam int PHASE_WAIT_MODE = 1;
+  localparam int PHASE_FIRST_FRAME = 2;
+  localparam int PHASE_DONE = 3;
+
+  int phase_state = PHASE_OFF;
+  slot_table phase_table;
+  longint mem_rising_edges;
+  longint mode_edge;
+  bit [5:0] last_command;
+  int phase_next_refresh;
+  int phase_frames_checked;
+
+  function automatic int first_refresh_from(slot_table table_value, int slot);
+    for (int i = slot; i < table_value.length; i++)
+      if (table_value.owner[i] == OWNER_REFRESH)
+        return i;
+    return table_value.length;
+  endfunction
+
+  always @(negedge mem_rst_n)
+    if (phase_state != PHASE_OFF)
+      phase_state = PHASE_WAIT_MODE;
+
+  always @(posedge clk_mem) begin
+    longint edge_index;
+    bit [5:0] command;
+    mem_rising_edges++;
+    edge_index = mem_rising_edges;
+    #0.1;
+    command = {dram_cke === 1'b1, dram_cs_n === 1'b0, dram_ras_n === 1'b1, dram_cas_n === 1'b1, dram_we_n === 1'b1,
+               dram_ba === 2'b10};
+    if (command != last_command && command[5:4] == 2'b11 && mem_rst_n === 1'b1) begin
+      case (phase_state)
+        PHASE_WAIT_MODE:
+          if (command[3:0] == 4'b0001) begin
+            mode_edge = edge_index;
+            phase_state = PHASE_FIRST_FRAME;
+            phase_next_refresh = first_refresh_from(phase_table, 0);
+          end
+        PHASE_FIRST_FRAME:
+          if (command[3:1] == 3'b011 || command[3:1] == 3'b001) begin
+            longint distance;
+            int slot;
+            bit refresh;
+            refresh = command[3:1] == 3'b001;
+            distance = edge_index - mode_edge;
+            slot = distance < 48 ? -1 : (distance - 48) / 16;
+            if (distance < 48 || (distance - 48) % 16 != 0) begin
+              fail($sformatf("%s %0d clk_mem cycles after the last mode-register command, not 48 + 16 i",
+                             refresh ? "REF" : "ACT", distance));
+              phase_state = PHASE_DONE;
+            end
+            else if (slot >= phase_table.length) begin
+              if (phase_next_refresh < phase_table.length)
+                fail($sformatf("no REF in slot %0d of the first frame after initialization, [%s]", phase_next_refresh,
+                               phase_table.image()));
+              phase_frames_checked++;
+              phase_state = PHASE_DONE;
+            end
+            else if (refresh && slot != phase_next_refresh) begin
+              fail($sformatf("REF in slot %0d of the first frame after initialization (%0d cycles after the last mode-register command), expected slot %0d of [%s]",
+                             slot, distance, phase_next_refresh, phase_table.image()));
+              phase_state = PHASE_DONE;
+            end
+            else if (!refresh && (phase_table.owner[slot] == OWNER_REFRESH || phase_table.owner[slot] >= OWNER_IDLE ||
+                                  slot >= phase_next_refresh)) begin
+              fail($sformatf("ACT in slot %0d of the first frame after initialization (%0d cycles after the last mode-register command), a %s slot of [%s]%s",
+                             slot, distance, owner_name(phase_table.owner[slot]), phase_table.image(),
+                             slot >= phase_next_refresh ? ", after the missing REF" : ""));
+              phase_state = PHASE_DONE;
+            end
+            else if (refresh) begin
+              progress($sformatf("first frame after initialization: REF of slot %0d, %0d clk_mem cycles after the last mode-register command",
+                                 slot, distance));
+              phase_next_refresh = first_refresh_from(phase_table, slot + 1);
+            end
+          end
+        default: ;
+      endcase
+    end
+    last_command = command;
+  end
+
+  // ------------------------------------------------------------------
   // After a reset: no ACT from the end of the slots already decided until the ports accept again
 
   bit quiet_active;
@@ -451,6 +638,18 @@
   // ------------------------------------------------------------------
   // Registers
 
+  always @(negedge presetn)
+    if (model != null)
+      model.apb_reset_asserted();
+
+  always @(posedge presetn)
+    if (model != null)
+      model.apb_reset_released(3.0 * APB_PERIOD);
+
+  always @(posedge mem_rst_n)
+    if (model != null)
+      model.mem_reset_released();
+
   task automatic reg_read(bit [11:0] addr, output bit [31:0] data, output bit error);
     u_apb.transfer(1'b0, addr, 32'h0, data, error);
   endtask
@@ -1102,6 +1301,9 @@
       wait_drained(60000.0);
       expect_status(32'hF00, 32'h000, $sformatf("no fault at strobe phase %0.1f ns", phases[i]));
     end
+
+    // Run the late return after the strobe checks
+    late_return();
   endtask
 
   task automatic test_commit();
@@ -1269,8 +1471,15 @@
   endtask
 
   task automatic test_reset_mem();
+    slot_table pending;
+    bit [31:0] status;
+    bit error;
+    realtime limit;
+    phase_state = PHASE_WAIT_MODE;
+    phase_table = make_table("0 1 2 3 R 0 1 2 3 S");
     power_up(default_phase);
     wait_ready();
+    pins_check_on = 1'b1;
     start_traffic(100000, 40, 30, 15, 1'b0);
     #(15000.0);
 
@@ -1282,8 +1491,46 @@
     wait_ready();
     expect_resumed(2000.0, "memory reset");
     #(15000.0);
+
+    // A commit written during the initialization applies at the first frame start, with its read window
+    progress("memory reset, then a commit with a new table and read window during the initialization");
+    pending = make_table("R 0 1 2 3 0 1 2 3 S");
+    mem_reset(8.0 * MEM_PERIOD + 0.5);
+    #(1000.0);
+    u_device.set_read_phase(18.0);
+    write_table(pending, pending.length, window_open_for(18.0), window_close_for(18.0));
+    reg_write(REG_COMMIT, 32'h1, error);
+    if (error)
+      fail("APB write of COMMIT during the initialization refused");
+    model.commit_written(pending);
+    phase_table = pending;
+    window_allowed.delete();
+    window_allowed.push_back(window_pair(window_open_for(18.0), window_close_for(18.0)));
+    wait_ready();
+    limit = $realtime + 20000.0;
+    while (1) begin
+      read_status(status);
+      if (!status[STATUS_COMMIT_BUSY] && (status[STATUS_COMMIT_DONE] || status[STATUS_COMMIT_REFUSED]))
+        break;
+      if ($realtime > limit) begin
+        fail($sformatf("the commit written during the initialization did not finish, STATUS 0x%08h", status));
+        break;
+      end
+    end
+    if (!status[STATUS_COMMIT_DONE])
+      fail($sformatf("the commit written during the initialization was not applied, STATUS 0x%08h", status));
+    model.commit_done_seen();
+    active_table = pending;
+    active_open = window_open_for(18.0);
+    active_close = window_close_for(18.0);
+    expect_resumed(2000.0, "memory reset");
+    #(15000.0);
     stop_traffic = 1'b1;
     wait_drained(60000.0);
+    if (pins_resets_checked != 2 || phase_frames_checked != 3)
+      fail($sformatf("command pins checked after %0d of the 2 memory resets, frame phase after %0d of the 3 initializations",
+                     pins_resets_checked, phase_frames_checked));
+    $display("FIGURE reset_pins_edges_checked %0d", pins_edges_checked);
     expect_status(32'hF00, 32'h000, "no fault or error bit at the end");
   endtask
 
@@ -1312,6 +1559,9 @@
     stop_traffic = 1'b1;
     wait_drained(60000.0);
     expect_status(32'hF00, 32'h000, "no fault or error bit at the end");
+
+    // Run the APB reset sweep after the reset checks
+    reset_apb_sweep();
   endtask
 
   task automatic test_reset_min();
@@ -1454,6 +1704,9 @@
     start_traffic(16, 50, 30, 10, 1'b0);
     wait_drained(40000.0);
     expect_status(32'hF00, 32'h000, "no fault or error bit at the end");
+
+    // Run the configuration lock checks after the register checks
+    lock_checks();
   endtask
 
   task automatic test_scrub();
@@ -1516,6 +1769,309 @@
     expect_status(32'hF00, 32'h000, "no fault or error bit at the end");
   endtask
 
+  // Configuration lock
+
+  task automatic expect_lock(bit value, string when);
+    expect_read(REG_LOCK, {31'd0, value}, $sformatf("LOCK %s", when));
+  endtask
+
+  // Check every refused write and read back
+  task automatic expect_locked_writes(slot_table master, bit [31:0] config_value, string when);
+    bit [31:0] status_before;
+    bit [31:0] status_after;
+    for (int index = 0; index < 4; index++)
+      expect_write(REG_TABLE0 + 12'(4 * index), ~master.register_word(index) & TABLE_FIELDS, 1'b1,
+                   $sformatf("TABLE%0d %s", index, when));
+    expect_write(REG_CONFIG, 32'h0020_0E08, 1'b1, $sformatf("CONFIG %s", when));
+    for (int index = 0; index < 4; index++)
+      expect_read(REG_TABLE0 + 12'(4 * index), master.register_word(index), $sformatf("TABLE%0d after a refused write", index));
+    expect_read(REG_CONFIG, config_value, "CONFIG after a refused write");
+
+    // Check that a refused COMMIT starts nothing
+    read_status(status_before);
+    expect_write(REG_COMMIT, 32'h1, 1'b1, $sformatf("COMMIT %s", when));
+    expect_status(32'h00F, status_before & 32'h00F, "commit bits unchanged just after a refused COMMIT");
+    #(3.0 * 160.0 * 32.0);
+    expect_status(32'h00F, status_before & 32'h00F, "commit bits unchanged three long frames after a refused COMMIT");
+  endtask
+
+  function automatic bit [31:0] config_word(int length, int open, int close);
+    return {10'h0, 6'(close), 2'h0, 6'(open), 2'h0, 6'(length)};
+  endfunction
+
+  task automatic lock_checks();
+    slot_table first;
+    slot_table refused;
+    bit [31:0] status;
+    bit [31:0] status_before;
+    bit first_error;
+    bit second_error;
+    bit [21:0] base;
+    longint accepted_before;
+    realtime limit;
+    base = region_addr(0, 'h380);
+
+    progress("configuration lock: LOCK after reset, writes of 0, the unmapped neighbours");
+    expect_lock(1'b0, "after reset");
+    expect_write(REG_LOCK, 32'hFFFF_FFFE, 1'b0, "LOCK with bit 0 clear");
+    expect_lock(1'b0, "after a write of 0");
+    foreach (unmapped[i])
+      if (unmapped[i] < 12'h100) begin
+        expect_write(unmapped[i], 32'h1, 1'b1, $sformatf("unmapped 0x%03h", unmapped[i]));
+        expect_read(unmapped[i], 32'h0, $sformatf("unmapped 0x%03h", unmapped[i]));
+      end
+
+    progress("COMMIT then LOCK back to back: the commit completes under the lock");
+    start_traffic(100000, 40, 30, 15, 1'b0);
+    #(3000.0);
+    first = make_table("0 1 2 3 0 1 R 2 3 S");
+    write_table(first, first.length, RD_OPEN_RESET, RD_CLOSE_RESET);
+    u_apb.write_pair(REG_COMMIT, 32'h1, REG_LOCK, 32'h1, first_error, second_error);
+    if (first_error)
+      fail("APB write of COMMIT refused before the lock");
+    if (second_error)
+      fail("APB write of LOCK right after COMMIT completed with pslverr");
+    model.commit_written(first);
+    limit = $realtime + 60000.0;
+    while (1) begin
+      read_status(status);
+      if (!status[STATUS_COMMIT_BUSY] && (status[STATUS_COMMIT_DONE] || status[STATUS_COMMIT_REFUSED]))
+        break;
+      if ($realtime > limit) begin
+        fail($sformatf("the commit requested before the lock did not finish, STATUS 0x%08h", status));
+        break;
+      end
+    end
+    if (status[STATUS_COMMIT_DONE]) begin
+      model.commit_done_seen();
+      active_table = first;
+      progress($sformatf("commit of [%s] requested before the lock applied, STATUS 0x%08h", first.image(), status));
+    end
+    else
+      fail($sformatf("the commit requested before the lock was not applied, STATUS 0x%08h", status));
+    expect_lock(1'b1, "after COMMIT and LOCK");
+
+    progress("TABLE0 to TABLE3, CONFIG and COMMIT refused while LOCK is 1");
+    expect_locked_writes(first, config_word(first.length, RD_OPEN_RESET, RD_CLOSE_RESET), "while LOCK is 1");
+    expect_write(REG_LOCK, 32'h0, 1'b0, "LOCK with 0 while it is set");
+    expect_lock(1'b1, "after a write of 0 while set");
+    expect_write(REG_LOCK, 32'hFFFF_FFFF, 1'b0, "LOCK with every bit set");
+    expect_lock(1'b1, "after a write of every bit");
+    foreach (unmapped[i])
+      if (unmapped[i] < 12'h100) begin
+        expect_write(unmapped[i], 32'hFFFF_FFFF, 1'b1, $sformatf("unmapped 0x%03h while LOCK is 1", unmapped[i]));
+        expect_read(unmapped[i], 32'h0, $sformatf("unmapped 0x%03h while LOCK is 1", unmapped[i]));
+      end
+    stop_traffic = 1'b1;
+    wait_drained(60000.0);
+
+    progress("CLIENT_ENABLE and FAULT_CLEAR still written while LOCK is 1");
+    expect_write(REG_CLIENT_ENABLE, 32'h7, 1'b0, "CLIENT_ENABLE while LOCK is 1");
+    u_client3.set_enabled(1'b0);
+    expect_read(REG_CLIENT_ENABLE, 32'h7, "CLIENT_ENABLE written while LOCK is 1");
+    accepted_before = client_accepted(3);
+    send_read(3, region_addr(3, 'h380));
+    #(2000.0);
+    if (client_accepted(3) != accepted_before)
+      fail("client3 accepted a request after CLIENT_ENABLE cleared its bit under the lock");
+    expect_write(REG_CLIENT_ENABLE, 32'hF, 1'b0, "CLIENT_ENABLE while LOCK is 1");
+    u_client3.set_enabled(1'b1);
+    wait_drained(20000.0);
+    send_full(0, base);
+    wait_drained(20000.0);
+    u_device.flip_stored_bits(base, 3, 72'h1 << 21);
+    send_read(1, base);
+    wait_drained(20000.0);
+    expect_status(32'hC00, 32'h800, "error_corrected after a single bit error");
+    expect_write(REG_FAULT_CLEAR, 32'h1, 1'b0, "FAULT_CLEAR while LOCK is 1");
+    #(400.0);
+    expect_status(32'hF00, 32'h000, "FAULT_CLEAR under the lock clears error_corrected");
+    expect_lock(1'b1, "after CLIENT_ENABLE and FAULT_CLEAR");
+
+    progress("a core reset leaves LOCK set");
+    start_traffic(100000, 40, 30, 15, 1'b0);
+    #(2000.0);
+    core_reset(12.0 * core_period);
+    expect_resumed(2000.0, "core reset");
+    expect_lock(1'b1, "after a core reset");
+    expect_write(REG_TABLE0, 32'h0, 1'b1, "TABLE0 after a core reset under the lock");
+    expect_read(REG_TABLE0, first.register_word(0), "TABLE0 after a core reset under the lock");
+
+    progress("an APB reset clears LOCK");
+    apb_reset(10.0 * APB_PERIOD);
+    #(3.0 * APB_PERIOD);
+    expect_lock(1'b0, "after an APB reset");
+    expect_read(REG_TABLE0, 32'h21043210, "TABLE0 after an APB reset");
+    expect_read(REG_CONFIG, CONFIG_RESET, "CONFIG after an APB reset");
+
+    progress("LOCK then COMMIT back to back: the commit is refused and the active table stays");
+    refused = make_table("R 0 1 2 3 S 0 1");
+    write_table(refused, refused.length, RD_OPEN_RESET, RD_CLOSE_RESET);
+    read_status(status_before);
+    u_apb.write_pair(REG_LOCK, 32'h1, REG_COMMIT, 32'h1, first_error, second_error);
+    if (first_error)
+      fail("APB write of LOCK completed with pslverr");
+    if (!second_error)
+      fail("APB write of COMMIT right after LOCK completed without pslverr");
+    expect_status(32'h00F, status_before & 32'h00F, "commit bits unchanged after COMMIT right behind LOCK");
+    #(3.0 * 160.0 * 32.0);
+    expect_status(32'h00F, status_before & 32'h00F, "commit bits unchanged three long frames after COMMIT right behind LOCK");
+    if (model.schedule_lost || model.settled_table() != first)
+      fail($sformatf("the slots after the refused COMMIT do not run [%s] alone", first.image()));
+    expect_lock(1'b1, "after LOCK and COMMIT");
+    expect_locked_writes(refused, config_word(refused.length, RD_OPEN_RESET, RD_CLOSE_RESET), "after LOCK and COMMIT");
+
+    progress("a memory reset clears LOCK, which stays clear until mem_ready");
+    fork
+      mem_reset(2000.0);
+    join_none
+    #(400.0);
+    expect_status(32'h010, 32'h000, "mem_ready is 0 during the memory reset");
+    expect_lock(1'b0, "during a memory reset");
+    expect_write(REG_LOCK, 32'h1, 1'b0, "LOCK during a memory reset");
+    expect_lock(1'b0, "after a write of 1 during a memory reset");
+    wait (mem_rst_n === 1'b1);
+    #(1000.0);
+    expect_write(REG_LOCK, 32'h1, 1'b0, "LOCK during initialization");
+    expect_lock(1'b0, "after a write of 1 during initialization");
+    expect_write(REG_TABLE0, refused.register_word(0) ^ 32'h1, 1'b0, "TABLE0 during initialization, lock clear");
+    expect_write(REG_TABLE0, refused.register_word(0), 1'b0, "TABLE0 during initialization, lock clear");
+    wait_ready();
+    active_table = make_table("0 1 2 3 R 0 1 2 3 S");
+    expect_resumed(2000.0, "memory reset");
+    expect_lock(1'b0, "after initialization");
+    expect_write(REG_LOCK, 32'h1, 1'b0, "LOCK after initialization");
+    expect_lock(1'b1, "set again after initialization");
+    expect_write(REG_TABLE0, 32'h0, 1'b1, "TABLE0 with LOCK set again");
+
+    #(4000.0);
+    stop_traffic = 1'b1;
+    wait_drained(60000.0);
+    expect_status(32'hF00, 32'h000, "no fault or error bit at the end");
+    $display("bench: APB transfers judged by the register model %0d", model.apb_checked);
+  endtask
+
+  // Step an APB reset over the clk_mem cycles before a pending commit is loaded
+  task automatic reset_apb_sweep();
+    slot_table tables [2];
+    slot_table running;
+    slot_table next_table;
+    int applied;
+    int kept;
+    realtime commit_start;
+    realtime target;
+    bit error;
+
+    // Return to a strobe phase that the reset read window suits, since every APB reset restores it
+    progress("APB reset sweep before the load of a pending commit");
+    calibrate(10.0);
+    // Use 32-slot frames that differ from the reset table and from each other in every 8-bit slice
+    tables[0] = make_table("R 0 1 R 2 3 R 0 R 1 2 R 3 S R 1 R 2 3 R 0 1 R 2 R 3 0 R 1 2 R 3");
+    tables[1] = make_table("2 R 3 0 1 2 3 R 0 R 1 2 R 3 0 R 1 R S 3 R 0 1 R 2 R 3 0 R 1 2 R");
+    commit(tables[0], RD_OPEN_RESET, RD_CLOSE_RESET, COMMIT_DONE);
+    running = tables[0];
+    applied = 0;
+    kept = 0;
+    for (int step = 0; step < 20; step++) begin
+      next_table = running == tables[0] ? tables[1] : tables[0];
+      write_table(next_table, next_table.length, RD_OPEN_RESET, RD_CLOSE_RESET);
+
+      // Commit eight slots before the frame end
+      wait_slot_position(next_table.length - 8);
+      commit_start = u_device.slot_start_time;
+      reg_write(REG_COMMIT, 32'h1, error);
+      if (error)
+        fail("APB write of COMMIT refused");
+      model.commit_written(next_table);
+      target = commit_start + 160.0 * 5 + 10.0 * step + 2.0;
+      if (target > $realtime)
+        #(target - $realtime);
+      apb_reset(8.0 * APB_PERIOD + 0.5);
+      // Wait one frame past the load so that every slice of the loaded table is seen
+      #(160.0 * (next_table.length + 8));
+      if (model.settled_table() == null) begin
+        fail($sformatf("step %0d: no single slot table runs three frames after the APB reset", step));
+        break;
+      end
+      if (model.settled_table() == next_table)
+        applied++;
+      else
+        kept++;
+      running = model.settled_table();
+      active_table = running;
+      progress($sformatf("APB reset %0d clk_mem cycles into slot %0d of the frame: [%s] runs", step,
+                         next_table.length - 3, running.image()));
+    end
+    $display("FIGURE reset_apb_sweep_applied %0d", applied);
+    $display("FIGURE reset_apb_sweep_kept %0d", kept);
+    if (applied == 0 || kept == 0)
+      fail($sformatf("the sweep did not cross the point where a pending commit is loaded (applied %0d, kept %0d)",
+                     applied, kept));
+    start_traffic(16, 50, 30, 10, 1'b0);
+    wait_drained(40000.0);
+    expect_status(32'hF00, 32'h000, "no fault or error bit at the end");
+  endtask
+
+  // Drive one burst past the SoC's strobe gate, as a fault of the SoC would
+  task automatic stray_burst(bit [7:0][71:0] words);
+    bit [8:0] strobe_level;
+    strobe_level = 9'h000;
+    force dram_dqs_rd = strobe_level;
+    force dram_dq_in = words[0];
+    for (int beat = 0; beat < 8; beat++) begin
+      force dram_dq_in = words[beat];
+      #(1.75);
+      strobe_level = beat % 2 == 0 ? 9'h1FF : 9'h000;
+      force dram_dqs_rd = strobe_level;
+      #(3.25);
+    end
+    #(5.0);
+    release dram_dqs_rd;
+    release dram_dq_in;
+  endtask
+
+  // Stray return with no tag left
+  task automatic late_return();
+    bit [21:0] base;
+    bit [7:0][71:0] words;
+    int responses_before;
+    base = region_addr(2, 'h240);
+
+    progress("late return: back to the reset read window");
+    calibrate(10.0);
+    responses_before = model.response_count[2];
+    progress("write and read one burst, so that a tag has been used and retired");
+    send_full(2, base);
+    wait_drained(20000.0);
+    send_read(2, base);
+    wait_drained(20000.0);
+    for (int beat = 0; beat < 8; beat++)
+      words[beat] = u_device.peek_word(base, beat);
+
+    // Let every tag expire
+    #(10.0 * 160.0);
+    for (int round = 0; round < 3; round++) begin
+      wait_slot_position(1);
+      #(100.0);
+      if (dram_rd_en !== 1'b0 || u_device.awaiting_window.size() != 0)
+        fail("the channel is not idle where the stray burst goes");
+      progress($sformatf("stray burst %0d past the strobe gate, no read outstanding", round));
+      stray_burst(words);
+
+      // Read 32 or more sequence numbers later
+      #(40.0 * 160.0);
+      progress("read 40 slots after the stray burst");
+      send_read(2, base);
+      wait_drained(20000.0);
+      expect_status(32'h200, 32'h200, "fault_framing after the stray burst");
+      clear_faults();
+    end
+    if (model.response_count[2] - responses_before != 4)
+      fail($sformatf("client2 was answered %0d times in the late return part, expected 4",
+                     model.response_count[2] - responses_before));
+    expect_status(32'hF00, 32'h000, "no fault or error bit at the end");
+  endtask
+
   // ------------------------------------------------------------------
   // Main
 
