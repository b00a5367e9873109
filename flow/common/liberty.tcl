# Reads the libraries of one corner as sign-off times them. The kit's clock
# gates time their clock arc only when (ENA) + (!ENA * SE) holds, which
# OpenROAD's timer cannot resolve while case analysis holds scan_en, so the
# registers behind them lose their clock in the shift mode. Copies without
# the condition are written into folder and read instead.
proc flow_read_ungated_libs {libs folder} {
  set condition {when : "(ENA) + (!ENA * SE)";}
  file mkdir $folder
  foreach lib $libs {
    if {[file extension $lib] eq ".lib"} {
      set stream [open $lib]
      set text [read $stream]
      close $stream
      if {[string first $condition $text] >= 0} {
        set lib [file join $folder [file tail $lib]]
        set stream [open $lib w]
        puts -nonewline $stream [string map [list $condition ""] $text]
        close $stream
      }
    }
    read_liberty $lib
  }
}
