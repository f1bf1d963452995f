# Mend the markers that the last routing left
set markers [finish_route]
puts "mend: $markers markers left after mending"
