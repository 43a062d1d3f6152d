.. ===========================================================================
.. ir_levels_1.rst: summed drop of the same layout at both levels
.. ===========================================================================

#######################################################
Run 23: summed drop of the same layout at both levels
#######################################################

The summed drop adds the partition's own worst drop to the top's drop at the
partition pins. It read the partition's sign-off report without checking
that the report was of the partition that the top instantiates, so a
partition laid out again after its sign-off run could be summed with a top
run on another GDS.

From commit d94e60d the script reads the checksum of
``build/kgen_partition/final.gds`` from the inputs that each sign-off run
lists in its report, and fails unless the partition's run and the top's run
read the same file. On the sign-off reports of run 20 it passes::

    Partition GDS 245d6bf5503a in both runs
    VDD   partitions    1.16 mV   10.44 mV   11.60 mV    1.66 %    3.0 %
    PASS static drop of both levels within 3.0 % on every rail

A planted fault (``tests/cases/faults/partition_report_other_gds.py``)
gives the partition's report the checksum of another GDS. The script then
fails before it sums anything::

    FAIL the partition report is of another partition GDS (ec82ef4dcf0d)
    than the top's run read (245d6bf5503a)

The fault stands in the top's sign-off configuration. Its command runs the
top's drop analysis again in a folder of its own, because a copy of the
project holds no report of the run under way, which adds about 4.5 minutes
to the top's fault check.

A GDS written again from the same database differs in its time stamps, so
the checksum ties the sum to one build of the layout, not to the layout
itself. Both reports therefore have to come from one build folder, as
``make signoff`` makes them.
