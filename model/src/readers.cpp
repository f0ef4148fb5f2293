// Input file readers
#include "detector.h"

#include <algorithm>
#include <cctype>
#include <cerrno>
#include <cmath>
#include <cstdlib>
#include <fstream>
#include <sstream>
#include <sys/stat.h>

namespace {

bool file_exists(const std::string& path) {
    struct stat info;
    return stat(path.c_str(), &info) == 0 && S_ISREG(info.st_mode);
}

std::string read_text(const std::string& path) {
    std::ifstream stream(path, std::ios::binary);
    if (!stream)
        throw ModelError("cannot open " + path);
    std::ostringstream text;
    text << stream.rdbuf();
    return text.str();
}

// Drop "//" and "#" comments and surrounding blanks
std::string strip_line(const std::string& line, bool hash_comments) {
    size_t end = line.find("//");
    if (hash_comments)
        end = std::min(end, line.find('#'));
    std::string body = line.substr(0, end);
    size_t first = body.find_first_not_of(" \t\r");
    if (first == std::string::npos)
        return "";
    size_t last = body.find_last_not_of(" \t\r");
    return body.substr(first, last - first + 1);
}

std::vector<std::string> split_words(const std::string& line) {
    std::istringstream stream(line);
    std::vector<std::string> words;
    std::string word;
    while (stream >> word)
        words.push_back(word);
    return words;
}

std::vector<std::string> split_lines(const std::string& text) {
    std::vector<std::string> lines;
    std::istringstream stream(text);
    std::string line;
    while (std::getline(stream, line))
        lines.push_back(line);
    return lines;
}

std::string where(const std::string& path, int line) {
    return path + ":" + std::to_string(line) + ": ";
}

bool parse_hex(const std::string& word, uint64_t& value) {
    if (word.empty())
        return false;
    value = 0;
    int digits = 0;
    for (char c : word) {
        if (c == '_')
            continue;
        if (!std::isxdigit(static_cast<unsigned char>(c)))
            return false;
        int digit = std::isdigit(static_cast<unsigned char>(c)) ? c - '0' : std::tolower(c) - 'a' + 10;
        value = value * 16 + digit;
        if (++digits > 16)
            return false;
    }
    return digits > 0;
}

bool parse_integer(const std::string& word, int64_t& value) {
    std::string text = word;
    bool negative = false;
    if (!text.empty() && (text[0] == '-' || text[0] == '+')) {
        negative = text[0] == '-';
        text = text.substr(1);
    }
    if (text.empty())
        return false;
    uint64_t magnitude = 0;
    if (text.size() > 2 && text[0] == '0' && (text[1] == 'x' || text[1] == 'X')) {
        if (!parse_hex(text.substr(2), magnitude))
            return false;
    } else {
        for (char c : text) {
            if (!std::isdigit(static_cast<unsigned char>(c)))
                return false;
            magnitude = magnitude * 10 + (c - '0');
            if (magnitude > (uint64_t(1) << 62))
                return false;
        }
    }
    value = negative ? -int64_t(magnitude) : int64_t(magnitude);
    return true;
}

bool parse_double(const std::string& word, double& value) {
    errno = 0;
    char* end = nullptr;
    value = std::strtod(word.c_str(), &end);
    return end && *end == '\0' && errno == 0 && std::isfinite(value) && !word.empty();
}

std::string lower(std::string text) {
    for (char& c : text)
        c = char(std::tolower(static_cast<unsigned char>(c)));
    return text;
}

} // namespace

std::string resolve_path(const std::string& path, const std::string& list_file) {
    if (path.empty() || path[0] == '/' || file_exists(path))
        return path;
    size_t slash = list_file.rfind('/');
    if (slash == std::string::npos)
        return path;
    std::string beside = list_file.substr(0, slash + 1) + path;
    return file_exists(beside) ? beside : path;
}

// PGM images

Image read_pgm(const std::string& path) {
    std::string bytes = read_text(path);
    size_t position = 0;

    // Read one header token, skipping blanks and comments
    auto token = [&]() {
        while (position < bytes.size()) {
            char c = bytes[position];
            if (c == '#') {
                while (position < bytes.size() && bytes[position] != '\n')
                    position++;
            } else if (std::isspace(static_cast<unsigned char>(c))) {
                position++;
            } else {
                break;
            }
        }
        size_t start = position;
        while (position < bytes.size() && !std::isspace(static_cast<unsigned char>(bytes[position])))
            position++;
        return bytes.substr(start, position - start);
    };

    if (token() != "P5")
        throw ModelError(path + ": not a binary PGM (P5)");
    int64_t width = 0, height = 0, maxval = 0;
    if (!parse_integer(token(), width) || !parse_integer(token(), height) || !parse_integer(token(), maxval))
        throw ModelError(path + ": bad PGM header");
    if (width <= 0 || height <= 0 || width > 8192 || height > 8192 || maxval <= 0 || maxval > 65535)
        throw ModelError(path + ": PGM size or maxval out of range");
    position++;

    int bytes_per_pixel = maxval < 256 ? 1 : 2;
    size_t needed = size_t(width) * height * bytes_per_pixel;
    if (bytes.size() < position + needed)
        throw ModelError(path + ": PGM data is truncated");

    Image image{int(width), int(height)};
    const unsigned char* data = reinterpret_cast<const unsigned char*>(bytes.data()) + position;
    for (size_t i = 0; i < image.data.size(); i++) {
        int value = bytes_per_pixel == 1 ? data[i] : (data[2 * i] << 8) | data[2 * i + 1];
        if (value > maxval || value > 4095)
            throw ModelError(path + ": pixel value " + std::to_string(value) + " above 4095 or maxval");
        image.data[i] = value;
    }
    return image;
}

// Remap grid

void remap_write_word(RemapGrid& grid, int index, uint32_t word) {
    int gy = index / GRID_STRIDE;
    int gx = index % GRID_STRIDE;
    if (gx >= GRID_COLUMNS || gy >= GRID_ROWS)
        return;
    int dx = int(word & 0x3FF);
    int dy = int((word >> 16) & 0x3FF);
    if (dx & 0x200)
        dx -= 0x400;
    if (dy & 0x200)
        dy -= 0x400;
    grid.dx[gy][gx] = dx;
    grid.dy[gy][gx] = std::min(31, std::max(-32, dy));
    grid.loaded[gy][gx] = true;
}

RemapGrid read_remap(const std::string& path) {
    std::string text = read_text(path);

    // Remove block comments, keeping line breaks for messages
    for (size_t start = text.find("/*"); start != std::string::npos; start = text.find("/*", start)) {
        size_t end = text.find("*/", start + 2);
        if (end == std::string::npos)
            throw ModelError(path + ": unterminated block comment");
        for (size_t i = start; i < end + 2; i++)
            if (text[i] != '\n')
                text[i] = ' ';
    }

    RemapGrid grid;
    std::vector<std::string> lines = split_lines(text);
    int index = 0;
    for (size_t n = 0; n < lines.size(); n++) {
        for (const std::string& word : split_words(strip_line(lines[n], false))) {
            uint64_t value = 0;
            if (word[0] == '@') {
                if (!parse_hex(word.substr(1), value) || value >= GRID_ROWS * GRID_STRIDE)
                    throw ModelError(where(path, int(n + 1)) + "bad address " + word);
                index = int(value);
                continue;
            }
            if (!parse_hex(word, value) || value > 0xFFFFFFFFull)
                throw ModelError(where(path, int(n + 1)) + "bad grid word " + word);
            if (index >= GRID_ROWS * GRID_STRIDE)
                throw ModelError(where(path, int(n + 1)) + "more than 576 grid words");
            remap_write_word(grid, index, uint32_t(value));
            index++;
        }
    }
    return grid;
}

// Classifier weights

std::vector<int> read_weights(const std::string& path, int bits) {
    if (bits < 2 || bits > 12)
        throw ModelError("weight width must be 2 to 12 bits");
    std::vector<std::string> lines = split_lines(read_text(path));
    std::vector<int> weights;
    for (size_t n = 0; n < lines.size(); n++) {
        for (const std::string& word : split_words(strip_line(lines[n], false))) {
            uint64_t value = 0;
            if (word.size() > 3 || !parse_hex(word, value))
                throw ModelError(where(path, int(n + 1)) + "bad weight " + word);

            // Accept a value written in the weight width or sign-extended to 12 bits
            int64_t mask = (int64_t(1) << bits) - 1;
            int64_t low = int64_t(value) & mask;
            int64_t upper = int64_t(value) >> bits;
            int64_t upper_ones = (int64_t(1) << (12 - bits)) - 1;
            bool sign = (low >> (bits - 1)) & 1;
            if (!(upper == 0 || (upper == upper_ones && sign)))
                throw ModelError(where(path, int(n + 1)) + "weight " + word + " does not fit " +
                                 std::to_string(bits) + " bits");
            weights.push_back(int(sign ? low - (int64_t(1) << bits) : low));
        }
    }
    if (weights.size() != size_t(WINDOW_FEATURES))
        throw ModelError(path + ": " + std::to_string(weights.size()) + " weights, expected 3360");
    return weights;
}

std::vector<double> read_weights_float(const std::string& path, bool& have_bias, double& bias) {
    std::vector<std::string> lines = split_lines(read_text(path));
    std::vector<double> values;
    for (size_t n = 0; n < lines.size(); n++) {
        for (const std::string& word : split_words(strip_line(lines[n], true))) {
            double value = 0.0;
            if (!parse_double(word, value))
                throw ModelError(where(path, int(n + 1)) + "bad number " + word);
            values.push_back(value);
        }
    }
    if (values.size() != size_t(WINDOW_FEATURES) && values.size() != size_t(WINDOW_FEATURES) + 1)
        throw ModelError(path + ": " + std::to_string(values.size()) + " values, expected 3360 or 3361");
    have_bias = values.size() == size_t(WINDOW_FEATURES) + 1;
    if (have_bias) {
        bias = values.back();
        values.pop_back();
    }
    return values;
}

// Settings

std::vector<int> default_scale_of_d(int levels) {
    std::vector<int> table(levels);
    for (int d = 0; d < levels; d++) {
        if (d < 4)
            table[d] = NO_SCALE;
        else if (d < 64)
            table[d] = std::min(23, int(std::lround(6.0 * std::log2(d / 4.0))));
        else
            table[d] = SHORT_ROI_SCALE;
    }
    return table;
}

int disparity_bits(int levels) {
    int bits = 0;
    while ((1 << bits) < levels)
        bits++;
    return bits;
}

Settings read_settings(const std::string& path) {
    struct IntegerSetting {
        const char* name;
        int64_t Settings::*field;
        int64_t low;
        int64_t high;
        bool Settings::*given;
    };
    const int64_t int32_low = -(int64_t(1) << 31), int32_high = (int64_t(1) << 31) - 1;
    const IntegerSetting table[] = {
        {"width", &Settings::width, 8, 2047, nullptr},
        {"height", &Settings::height, 4, 2047, nullptr},
        {"line_period", &Settings::line_period, 0, 4095, nullptr},
        {"pair_lines", &Settings::pair_lines, 0, 2047, nullptr},
        {"u_margin", &Settings::u_margin, 0, 127, nullptr},
        {"fit_first_bin", &Settings::fit_first_bin, 0, 511, nullptr},
        {"fit_last_bin", &Settings::fit_last_bin, 0, 511, nullptr},
        {"fit_min_count", &Settings::fit_min_count, 0, 511, nullptr},
        {"fit_min_points", &Settings::fit_min_points, 0, 511, nullptr},
        {"default_plane_a", &Settings::default_plane_a, int32_low, int32_high, nullptr},
        {"default_plane_b", &Settings::default_plane_b, int32_low, int32_high, nullptr},
        {"prop_min_disparity", &Settings::prop_min_disparity, 0, 127, nullptr},
        {"prop_min_count", &Settings::prop_min_count, 0, 511, nullptr},
        {"roi_width", &Settings::roi_width, 8, 15, nullptr},
        {"roi_height", &Settings::roi_height, 16, 18, nullptr},
        {"clf_bias", &Settings::clf_bias, int32_low, int32_high, &Settings::have_clf_bias},
        {"clf_threshold", &Settings::clf_threshold, int32_low, int32_high, &Settings::have_clf_threshold},
    };

    Settings settings;
    std::vector<std::string> lines = split_lines(read_text(path));
    std::vector<int64_t> scale_values;
    for (size_t n = 0; n < lines.size(); n++) {
        std::vector<std::string> words = split_words(strip_line(lines[n], true));
        if (words.empty())
            continue;
        std::string name = lower(words[0]);
        std::string prefix = where(path, int(n + 1));

        // Look up integer registers first
        bool done = false;
        for (const IntegerSetting& entry : table) {
            if (name != entry.name)
                continue;
            int64_t value = 0;
            if (words.size() != 2 || !parse_integer(words[1], value))
                throw ModelError(prefix + "expected '" + entry.name + " INTEGER'");
            if (value < entry.low || value > entry.high)
                throw ModelError(prefix + entry.name + " out of range " + std::to_string(entry.low) + " to " +
                                 std::to_string(entry.high));
            settings.*entry.field = value;
            if (entry.given)
                settings.*entry.given = true;
            done = true;
        }
        if (done)
            continue;

        if (name == "remap_left" || name == "remap_right" || name == "weights" || name == "weights_float") {
            if (words.size() != 2)
                throw ModelError(prefix + "expected '" + name + " FILE'");
            std::string file = resolve_path(words[1], path);
            if (name == "remap_left")
                settings.remap_left = file;
            else if (name == "remap_right")
                settings.remap_right = file;
            else if (name == "weights")
                settings.weights = file;
            else
                settings.weights_float = file;
        } else if (name == "scale_of_d") {
            scale_values.clear();
            for (size_t i = 1; i < words.size(); i++) {
                int64_t value = 0;
                if (!parse_integer(words[i], value) || value < 0 || value > 31)
                    throw ModelError(prefix + "scale_of_d entries must be 0 to 31");
                scale_values.push_back(value);
            }
            settings.have_scale_of_d = true;
        } else if (name == "disparity_levels" || name == "weight_bits") {
            int64_t value = 0;
            if (words.size() != 2 || !parse_integer(words[1], value))
                throw ModelError(prefix + "expected '" + name + " INTEGER'");
            if (name == "disparity_levels") {
                if (value != 64 && value != 70)
                    throw ModelError(prefix + "disparity_levels must be 64 or 70");
                settings.disparity_levels = int(value);
            } else {
                if (value < 2 || value > 12)
                    throw ModelError(prefix + "weight_bits out of range 2 to 12");
                settings.weight_bits = int(value);
            }
        } else if (name == "clf_bias_float" || name == "clf_threshold_float") {
            double value = 0.0;
            if (words.size() != 2 || !parse_double(words[1], value))
                throw ModelError(prefix + "expected '" + name + " NUMBER'");
            if (name == "clf_bias_float") {
                settings.clf_bias_float = value;
                settings.have_clf_bias_float = true;
            } else {
                settings.clf_threshold_float = value;
                settings.have_clf_threshold_float = true;
            }
        } else {
            throw ModelError(prefix + "unknown setting " + words[0]);
        }
    }

    // Check geometry and the scale table
    if (settings.width % 8 != 0 || settings.height % 4 != 0)
        throw ModelError(path + ": WIDTH must be a multiple of 8 and HEIGHT of 4");
    if (settings.have_scale_of_d) {
        if (scale_values.size() != size_t(settings.disparity_levels))
            throw ModelError(path + ": scale_of_d has " + std::to_string(scale_values.size()) +
                             " entries, expected " + std::to_string(settings.disparity_levels));
        settings.scale_of_d.assign(scale_values.begin(), scale_values.end());
    } else {
        settings.scale_of_d = default_scale_of_d(settings.disparity_levels);
    }

    // Check the disparity settings against their width of ceil(log2(ND)) bits
    const int64_t disparity_limit = (int64_t(1) << disparity_bits(settings.disparity_levels)) - 1;
    if (settings.u_margin > disparity_limit)
        throw ModelError(path + ": U_MARGIN out of range 0 to " + std::to_string(disparity_limit));
    if (settings.prop_min_disparity > disparity_limit)
        throw ModelError(path + ": PROP_MIN_DISPARITY out of range 0 to " + std::to_string(disparity_limit));
    if (settings.prop_min_disparity >= settings.disparity_levels)
        throw ModelError(path + ": PROP_MIN_DISPARITY must be below the number of disparity levels");
    return settings;
}

// Pair list

std::vector<PairEntry> read_pairs(const std::string& path) {
    std::vector<std::string> lines = split_lines(read_text(path));
    std::vector<PairEntry> pairs;
    for (size_t n = 0; n < lines.size(); n++) {
        std::vector<std::string> words = split_words(strip_line(lines[n], true));
        if (words.empty())
            continue;
        PairEntry entry;
        entry.line = int(n + 1);
        size_t next = 0;
        if (lower(words[0]) == "empty") {
            entry.empty = true;
            next = 1;
        } else {
            if (words.size() < 2)
                throw ModelError(where(path, entry.line) + "expected 'left.pgm right.pgm' or 'empty'");
            entry.left = resolve_path(words[0], path);
            entry.right = resolve_path(words[1], path);
            next = 2;
        }

        // Read pair attributes
        for (size_t i = next; i < words.size(); i++) {
            std::string attribute = lower(words[i]);
            if (attribute == "lost")
                entry.stereo_lost = true;
            else if (attribute == "abort" && !entry.empty)
                entry.aborted = true;
            else
                throw ModelError(where(path, entry.line) + "unknown pair attribute " + words[i]);
        }
        pairs.push_back(entry);
    }
    if (pairs.empty())
        throw ModelError(path + ": no pairs");
    return pairs;
}

// Crop list

std::vector<CropEntry> read_crops(const std::string& path) {
    std::vector<std::string> lines = split_lines(read_text(path));
    std::vector<CropEntry> crops;
    for (size_t n = 0; n < lines.size(); n++) {
        std::vector<std::string> words = split_words(strip_line(lines[n], true));
        if (words.empty())
            continue;
        CropEntry crop;
        crop.line = int(n + 1);
        int64_t x0 = 0, y0 = 0, scale = 0;
        if (words.size() != 4 || !parse_integer(words[1], x0) || !parse_integer(words[2], y0) ||
            !parse_integer(words[3], scale))
            throw ModelError(where(path, crop.line) + "expected 'image.pgm x0 y0 scale'");
        if (x0 < 0 || y0 < 0 || scale < 0 || scale > 23)
            throw ModelError(where(path, crop.line) + "x0 and y0 must not be negative, scale must be 0 to 23");
        crop.image = resolve_path(words[0], path);
        crop.x0 = int(x0);
        crop.y0 = int(y0);
        crop.scale = int(scale);
        crops.push_back(crop);
    }
    return crops;
}
