Slice detailed routing on the r2 clock tree
===========================================

The r2 slice was taken from its clock tree (see the r2 clock-tree record) through
global routing and into detailed routing with 8 threads. Global routing ran
with ``SKIP_INCREMENTAL_REPAIR = 1``, because its own timing repair had not
converged in an earlier attempt.

Global routing (32 minutes, 17 of them in pin access) found no overflow and no
antenna violation::

   Total          5495949       2035642           37.04%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1444562 um
   [INFO ANT-0002] Found 0 net violations.

Detailed routing did not finish. Its first iteration grew to 38 GB by 70% and
the kernel ended it at 43 GB, with the machine's 48 GB shared with other runs::

   Completing 70% with 22526 violations.
   elapsed time = 00:39:17, memory = 37757.89 (MB).
   Out of memory: Killed process 31665 (openroad.bin) ... anon-rss:43301832kB

The block holds about 145,000 instances after the 23,167 hold buffers of the
tree stage. Nothing after global routing was reached, so this run has no DRC
count, GDS, views or sign-off.

Next
----

* Route with 4 threads, which roughly halves the router's working memory, and
  with nothing else large on the machine.
* Cut the hold buffers first: most of them mend the skew between gated and
  ungated registers, which the clock-tree record traces to the tree builder.
* Route a slice that has closed placement timing, since 20,000 hold endpoints
  and -360 ps of setup would not be signed off in any case.
