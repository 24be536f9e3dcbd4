set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

# setup at SS, hold at SS and FF; a view of one corner reads that one alone.
# The SRAMs have a single view, which every corner reads
set corners {SS FF}
if {[info exists ::env(VIEW_CORNER)]} {
    set corners $::env(VIEW_CORNER)
}
define_corners {*}$corners
foreach corner $corners {
    foreach vt {LVT RVT SLVT} {
        foreach lib [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                SEQ_${vt}_${corner}_nldm_220123.lib] {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$lib
        }
    }
    foreach sram {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
        read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
    }
}
