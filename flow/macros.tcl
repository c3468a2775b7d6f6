# SRAM LOOKUP
# Macros are found by master, and a hit buffer's layer and bank are read from the digits after g_layer and g_bank,
# whatever separators or escapes synthesis left in the flat name.
set ::hit_buffer_master RM_IHPSG13_1P_512x32_c2_bm_bist
set ::geometry_ram_master RM_IHPSG13_1P_256x32_c2_bm_bist

proc hit_buffer_macros {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::hit_buffer_master} {
      continue
    }
    set name [$inst getName]
    if {![regexp {g_layer\D*?(\d+).*?g_bank\D*?(\d+)} $name -> layer bank]} {
      error "hit buffer $name names no g_layer and g_bank"
    }
    if {[dict exists $found $layer,$bank]} {
      error "hit buffer layer $layer bank $bank found twice: [[dict get $found $layer,$bank] getName] and $name"
    }
    dict set found $layer,$bank $inst
  }
  foreach layer {0 1 2 3} {
    foreach bank {0 1} {
      if {![dict exists $found $layer,$bank]} {
        error "hit buffer for layer $layer bank $bank ($::hit_buffer_master) not found"
      }
    }
  }
  if {[dict size $found] != 8} {
    error "expected 8 hit buffers, found [dict size $found]"
  }
  return $found
}

proc geometry_ram_macro {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::geometry_ram_master} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one geometry RAM ($::geometry_ram_master), found [llength $found]"
  }
  return [lindex $found 0]
}
