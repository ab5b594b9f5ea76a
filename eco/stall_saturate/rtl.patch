diff -ruN a/rtl/sed_regs.sv b/rtl/sed_regs.sv
--- a/rtl/sed_regs.sv
+++ b/rtl/sed_regs.sv
@@ -29,7 +29,8 @@
 );
 
   localparam int COUNTERS = 5;
-  localparam logic [31:0] IDENTITY = {16'h05ED, 8'(LANES), 8'h01};
+  localparam int FIRST_SATURATING = 3;
+  localparam logic [31:0] IDENTITY = {16'h05ED, 8'(LANES), 8'h02};
 
   logic                         request_synced;
   logic                         access;
@@ -81,16 +82,20 @@
 
   // Counters; a clear in the same cycle as a count wins. The upper half
   // counts on a flag that the lower half is all ones, so neither half waits
-  // for the other's carry.
+  // for the other's carry. The stall counters stop at all ones.
   for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
     logic        counter_clk;
     logic [15:0] low;
     logic [15:0] high;
     logic        low_full;
+    logic        saturated;
+
+    // low_full is set exactly while low is all ones
+    assign saturated = i >= FIRST_SATURATING && low_full && &high;
 
     clock_gate u_gate (
       .clk         (clk),
-      .enable      (event_seen[i] | clear),
+      .enable      (event_seen[i] && !saturated || clear),
       .reset       (rst),
       .test_enable (scan_en),
       .gclk        (counter_clk)
diff -ruN a/tb/sed_tb.sv b/tb/sed_tb.sv
--- a/tb/sed_tb.sv
+++ b/tb/sed_tb.sv
@@ -10,7 +10,7 @@
   localparam logic [11:0] FRAME_ERRORS_ADDRESS = 12'h018;
   localparam logic [11:0] INPUT_STALLS_ADDRESS = 12'h01C;
   localparam logic [11:0] OUTPUT_STALLS_ADDRESS = 12'h020;
-  localparam logic [31:0] ID_VALUE = 32'h05ED0801;
+  localparam logic [31:0] ID_VALUE = 32'h05ED0802;
 
   localparam int BLOCKS_IN_COUNT = 0;
   localparam int BLOCKS_OUT_COUNT = 1;
diff -ruN a/tests/formal/hold.py b/tests/formal/hold.py
--- a/tests/formal/hold.py
+++ b/tests/formal/hold.py
@@ -115,6 +115,75 @@
     return proved, failed
 
 
+# Each event counter, with its gate taken as the enable of its registers:
+# a clear leaves 0, a stall counter at all ones holds, and otherwise the
+# count goes up by the event. low_full is asserted as well, since the
+# saturation is decoded from it.
+COUNTER_CHECK = """
+    logic formal_started = 1'b0;
+
+    always_ff @(posedge clk) begin
+      formal_started <= 1'b1;
+      if (!formal_started) begin
+        assume (rst);
+      end
+      assume (!scan_en);
+      if (formal_started) begin
+        counter_low_full: assert (low_full == (low == 16'hFFFF));
+        if ($past(rst) || $past(clear)) begin
+          counter_cleared: assert ({high, low} == 32'd0);
+        end else if (i >= FIRST_SATURATING && $past({high, low}) == 32'hFFFFFFFF) begin
+          counter_holds: assert ({high, low} == 32'hFFFFFFFF);
+        end else begin
+          counter_counts: assert ({high, low} == $past({high, low}) + 32'($past(event_seen[i])));
+        end
+      end
+    end
+"""
+
+
+def counters(out):
+    path = "rtl/sed_regs.sv"
+    text = (ROOT / path).read_text()
+    ports = gate_ports(text, "u_gate")
+    clocked = f"always_ff @(posedge {ports['gclk']}) begin"
+    enabled = (f"always_ff @(posedge {ports['clk']}) "
+               f"if (({ports['enable']}) | ({ports['reset']}) | ({ports['test_enable']})) begin")
+    anchor = "    assign count[i] = {high, low};\n"
+    if text.count(clocked) != 1 or text.count(anchor) != 1:
+        print(f"FAIL counters: {path} has no single gated counter block to check")
+        return False
+    text = text.replace(clocked, enabled).replace(anchor, anchor + COUNTER_CHECK)
+    work = out / "counters"
+    work.mkdir(parents=True, exist_ok=True)
+    checked = work / "sed_regs.sv"
+    checked.write_text(text)
+    files = [HERE / "clock_gate.sv", ROOT / "rtl/sync_2ff.sv", checked]
+    script = work / "counters.sby"
+    script.write_text("\n".join([
+        "[options]", "mode prove", f"depth {DEPTH}", "",
+        "[engines]", "smtbmc yices", "",
+        "[script]",
+        "read_slang --top sed_regs " + " ".join(file.name for file in files),
+        "prep -flatten -top sed_regs",
+        "setundef -undriven -anyseq", "",
+        "[files]",
+    ] + [str(file) for file in files]) + "\n")
+    result = subprocess.run(["sby", "-f", "-d", str(work / "run"), str(script)],
+                            capture_output=True, text=True)
+    (work / "sby.log").write_text(result.stdout + result.stderr)
+    proved = (result.returncode == 0 and "DONE (PASS" in result.stdout
+              and "successful proof by k-induction" in result.stdout)
+    if proved:
+        print(f"PASS counters: a clear leaves 0, INPUT_STALLS and OUTPUT_STALLS hold at all ones, "
+              f"and every count otherwise follows its event (sed_regs, k-induction at depth {DEPTH})")
+    else:
+        failed = sorted(set(re.findall(r"Assert failed in sed_regs: (\S+)", result.stdout)))
+        detail = f"assertions failed: {', '.join(failed)}" if failed else "no proof"
+        print(f"FAIL counters: {detail} (log {work / 'sby.log'})")
+    return proved
+
+
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("out")
@@ -153,7 +222,9 @@
     if trials:
         print(f"FAIL hold: no gate named {', '.join(trials)}")
         failures += 1
-    print(f"{sum(len(gates) for _, _, gates in GATES.values()) - failures} passed, {failures} failed")
+    if not counters(out):
+        failures += 1
+    print(f"{sum(len(gates) for _, _, gates in GATES.values()) + 1 - failures} passed, {failures} failed")
     return 1 if failures else 0
 
 
