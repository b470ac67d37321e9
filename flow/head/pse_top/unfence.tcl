set block [ord::get_db_block]

# The fences only steer global placement and legalization. Clock tree and repair buffers join no
# group and would be pushed out of a fence, away from their loads, so the regions go once the cells
# are legal.
set removed 0
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
  incr removed
}
utl::info FLW 980 "$removed placement regions removed after legalization"
