yosys -import

read_verilog $::env(PATCH_SOURCE)
hierarchy -check -top patch
yosys proc
opt -purge
techmap
opt -purge

# the gate set is a subset of the spare functions: AOI3 and OAI3 are the aoi21 and oai21 spares
set gates AND,NAND,OR,NOR,XOR,XNOR,AOI3,OAI3
if {[info exists ::env(PATCH_GATES)] && $::env(PATCH_GATES) ne ""} {
    set gates $::env(PATCH_GATES)
}
# abc improves on its own result for a few passes, which matters on a patch of a few dozen gates
for {set pass 0} {$pass < 4} {incr pass} {
    abc -g $gates
    opt -purge
}
opt_clean -purge
stat
write_verilog -noexpr -noattr $::env(PATCH_MAPPED)
