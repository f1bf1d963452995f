# Mend the markers that the repairs' routing left
set markers [finish_route]
puts "eco: $markers markers left after mending"
