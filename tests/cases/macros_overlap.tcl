# survivor memories pushed into each other, which the macro stage must refuse
set survivor_channel -200.0
