# Regions released before detailed placement

# The detailed placer with these fences ran over 30 minutes without finishing on
# the full design, against 45 s without them, so the members stay where global
# placement put them and legalization moves them only locally.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
