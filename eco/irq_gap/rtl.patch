--- a/rtl/mdet_regs.sv
+++ b/rtl/mdet_regs.sv
@@ -60,6 +60,7 @@
   logic [1:0]  apply_settle;
   logic        apply_busy;
   logic        apply_end;
+  logic        irq_gap;
 
   logic        status_enabled;
   logic        status_pending;
@@ -152,13 +153,25 @@
   assign event_set[2] = apply_end;
   assign event_clear  = (write_enable && word_addr == ADDR_EVENTS) ? hwdata[2:0] : 3'd0;
 
+  // Drop irq for one cycle after a write to EVENTS or IRQ_ENABLE, and when
+  // an enabled event newly sets, so that an edge-triggered interrupt input
+  // sees a new rising edge while other events are still pending.
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      irq_gap <= 1'b0;
+    end else begin
+      irq_gap <= (write_enable && (word_addr == ADDR_EVENTS || word_addr == ADDR_IRQ_ENABLE))
+                 || |(event_set & irq_enable & ~events);
+    end
+  end
+
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
       events <= 3'd0;
       irq    <= 1'b0;
     end else begin
       events <= (events & ~event_clear) | event_set;
-      irq    <= |(events & irq_enable);
+      irq    <= |(events & irq_enable) && !irq_gap;
     end
   end
 
