# Hand-off views with one empty file
# Arguments: the views folder, the case folder to make, and the view to leave empty. Every other view is
# linked, so that the stream is not copied.
set -e
views=$(cd "$1" && pwd)
case_views=$2
empty=$3
rm -rf "$case_views"
mkdir -p "$case_views"
for file in "$views"/*; do
  ln -s "$file" "$case_views/$(basename "$file")"
done
rm -f "$case_views/$empty"
: > "$case_views/$empty"
echo "case: $case_views links $(ls "$views" | wc -l) views, $empty left empty"
