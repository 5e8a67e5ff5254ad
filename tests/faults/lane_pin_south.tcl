# Deliberate test bug: one stream input moved to the lane's south edge
set moved [[ord::get_db_block] findBTerm s_axis_tvalid]
foreach bpin [$moved getBPins] {
    foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
    }
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $moved]
odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer M5] 20000 0 20096 1600
$bpin setPlacementStatus PLACED
