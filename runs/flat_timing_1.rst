.. ===========================================================================
.. flat_timing_1.rst: first flat timing across both levels
.. ===========================================================================

###########################################
Run 7: first flat timing across both levels
###########################################

``make flat-timing`` links the top's routed netlist with the partition's for
all four instances, reads each level's extracted parasitics and the top's
functional constraints, and times one corner per session (commit 8c74fe1, on
the routed layouts of runs 5 and 6).

============= ============ ===========================================
Check         Worst slack  Note
============= ============ ===========================================
SS setup      +133.9 ps
SS hold       +12.3 ps
FF hold       -5.0 ps      TNS -69 ps
============= ============ ===========================================

The hold misses at FF are scan and skid-buffer inputs of the spine. Flat,
the partitions' registers pull the mean clock arrival 18 ps earlier than the
spine's own, so paths that met against the spine's mean miss against the
flat one. The partitions' views place their registers at the view's
insertion, which the top tree matched within that spread. The fix is hold
padding on those spine inputs against the flat mean, as an ECO stage on the
routed top.
