# Mend the markers that detailed routing left
set markers [finish_route]
puts "route: $markers markers left after mending"
