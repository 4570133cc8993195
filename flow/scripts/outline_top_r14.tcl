# Die of fbc_top_r14: release 1.3's outline, so that the partitions, the SRAM
# and every top pin keep their places

set ::env(DIE_AREA) $::env(FBC_DIE_AREA)
set ::env(CORE_AREA) $::env(FBC_CORE_AREA)
puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
