# Own measurements of the floorplan, threshold mix and IR drop
