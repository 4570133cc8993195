# A partition's SPEF read into one of its instances in a flat session (sta)
#
# read_spef -path loses most of the coupling capacitance of the partition's
# port nets (scripts/ground_coupling.py; record *Timing views*, Partition
# parasitics in a flat session). The SPEF is first written with each coupling
# capacitor grounded on its own net, as OpenSTA treats it in the partition's
# own sessions, and that copy is read.

proc fbc_read_partition_spef {instance spef} {
  set channel [file tempfile grounded /tmp/fbc_partition_spef]
  close $channel
  if {[catch {exec python3 $::fbc_ground_coupling $spef $grounded} message]} {
    file delete -force $grounded
    puts stderr "partition_spef: $spef for $instance not written: $message"
    exit 1
  }
  read_spef -path $instance $grounded
  file delete -force $grounded
}

set ::fbc_ground_coupling [file join [file dirname [file normalize [info script]]] ground_coupling.py]
