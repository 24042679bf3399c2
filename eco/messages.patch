--- a/formal/messages.m
+++ b/formal/messages.m
@@ -243,7 +243,9 @@
   end;
 end;
 
--- Every earlier packet of the flow that is still live must be reordered.
+-- Every earlier packet of the flow that is still live must be issued, and
+-- reordered unless the leaving packet is itself reordered, which is not
+-- ordered against its flow.
 procedure CheckOrder(first: Cell);
 var flow: Flow;
     before: boolean;
@@ -259,7 +261,7 @@
         if packet[arrivals[flow].items[i]].stage != Issued then
           error "packet leaves ahead of an earlier packet not yet issued";
         end;
-        if !packet[arrivals[flow].items[i]].reordered then
+        if !packet[first].reordered & !packet[arrivals[flow].items[i]].reordered then
           error "packet leaves ahead of an earlier packet of its flow";
         end;
       end;
@@ -408,9 +410,9 @@
     flow := packet[first].flow;
     packet[first].reordered := reordered;
 
-    -- order clamp
+    -- order clamp, which a reordered packet skips
     slot := drawn;
-    if last_slot[flow] > slot then
+    if !reordered & last_slot[flow] > slot then
       slot := last_slot[flow];
     end;
     if !packet[first].reordered then
