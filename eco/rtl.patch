diff -ruN a/rtl/wcb_slice_lines.v b/rtl/wcb_slice_lines.v
--- a/rtl/wcb_slice_lines.v
+++ b/rtl/wcb_slice_lines.v
@@ -61,9 +61,11 @@
       assign tag_equal = tag_q[39*i +: 39] == store_tag;
       assign key_equal = (stream_q[i] == store_stream) & (epoch_q[3*i +: 3] == store_epoch);
 
-      // A snoop-pending line refuses merges once its snoop has expired. The
-      // coherence revision gates this term with the snoops in flight.
-      assign merge_allowed[i] = ~(pending_q[i] & snoop_expired);
+      // A snoop-pending line refuses merges from the edge of its lookup. The
+      // lookup sets pending_q at the edge that ends its match cycle, so the
+      // store in the next slot already sees the mark, while the store in the
+      // lookup's own slot, accepted at the snoop's edge or the next, merges.
+      assign merge_allowed[i] = ~pending_q[i];
 
       assign hit[i] = valid_q[i] & open_q[i] & tag_equal & key_equal & ~release_q[i] & merge_allowed[i];
       assign snoop_hit[i] = snoop_lookup & valid_q[i] & (tag_q[39*i +: 39] == snoop_tag);
