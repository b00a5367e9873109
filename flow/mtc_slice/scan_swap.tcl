# scan flops in place of plain ones, before placement
set swapped [scan_swap_flops scan_en]
puts "scan flops swapped $swapped"
