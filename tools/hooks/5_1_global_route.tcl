# at the top, the router's repair buffers the wires over the partitions against switching neighbours, which
# no limit asks for: 56,550 buffers that doubled the overflow; the setting stays in the database
if {$level eq "tl1"} {
  set_signoff_parts -noise_cures 0
}
